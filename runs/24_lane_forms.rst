==========================================================
Run 24: per-node squares and a late population read
==========================================================

.. ---------------------------------------------------------------------------
.. 24_lane_forms.rst : two lane forms measured against release 1.1
.. ---------------------------------------------------------------------------

1. Forms
========

Two lane forms that run 18 did not try were sketched and measured. The RTL
of the block is unchanged. The sketches are under ``proof/lane_forms`` and
keep the latency and every rounding of the released lane.

In the squares form, ``node_squares`` forms ux^2, uy^2, uz^2, ux uy, ux uz
and uy uz once per node, in a partial-product stage and a sum stage, and
drives the lanes from its registers. Stage 3 of a lane then forms cu^2 as
the square of the first nonzero component, plus the square of the second,
plus or minus twice their product. This replaces the lane's three partial
products of cu^2 (stage 2) and their sum. The lane still forms cu, because
3 cu is needed beside cu^2.

In the late form, a lane no longer carries its population through stages 0
to 6 (7 of its 9 population registers, 112 flops). ``population_delay``
holds two copies of the node register of the moments unit. The first is
loaded in the last cycle in which the node register holds the node, and
the second one node interval later, with the populations of issue cycles 1
to 3 only. The issue register of the moments unit is loaded six cycles
after the issue from these copies, so that each population meets its item
at stage 7. That register and its selects have the size of the released
issue register and are counted in neither build.

The third form combines the two.

2. Measurement
==============

``make lane-forms`` (``FLOW_BUILD=/var/cache/lbm_forms``, four threads)
synthesizes each lane form once for each of lanes 0 to 4, each in a harness
beside the force unit and its shared unit, with those three kept as
modules. The released lane is built the same way in the harness of the lane
proof. The shared units are built alone, so that terms and copies that one
lane does not read still count. The constraints are the core clock at
833.3 ps with the functional derates and 150 ps on every port.

A lane built alone is not the mean lane of the unit build: lane 0 of
release 1.1 takes 4,454 cells alone against 4,176 on average in the unit
build, and the five released lanes built alone take 19,840 cells against
20,882. The flops agree exactly (3,584). The estimate for each form is
therefore the release 1.1 unit-build figure of 21,381 cells, changed by the
difference of the five lanes built alone and by the shared unit. The sum of
five times lane 0, the shared unit and the 499 cells of the force unit is
given beside it.

The figures, all from the working tree at commit 6c0c526 with the RTL and
lane proof harness as committed, are given in the table below.

===================================== ========= ========= ========= =========
 figure                                release   squares   late      both
===================================== ========= ========= ========= =========
 lane 0 cells                          4,454     4,237     4,208     4,052
 lane 0 flops                          716       651       604       539
 five lanes built alone, cells         19,840    18,788    18,766    17,658
 five lanes built alone, flops         3,584     3,259     3,024     2,699
 shared unit cells                     none      5,553     1,068     6,621
 shared unit flops                     none      676       532       1,208
 five lanes, shared and force units    21,381    25,882    21,375    25,820
 against release 1.1                   0         +4,501    -6        +4,439
 5 x lane 0 + shared unit + 499        22,769    27,237    22,607    27,380
===================================== ========= ========= ========= =========

The goal of release 1.1 is 19,588 cells. No form reaches it, and only the
late form stays level with the release.

.. code-block:: text

    build                  registers     cells   slack (ps)
    release_lane0                716      4454     -50.7095
    squares_lane0                651      4237     -59.3655
    late_lane0                   604      4208     -32.5129
    both_lane0                   539      4052     -53.8774
    node_squares                 676      5553    -188.7910
    population_delay             532      1068     538.2566

The slacks are estimates of synthesis with ideal clocks. The released lane
alone shows -41 to -107 ps on the same constraints, so they only compare
the forms. The worst path of ``node_squares`` alone runs from an input
port at 150 ps into a cross partial product, and would still miss by about
39 ps without the port delay.

3. Cause
========

The squares form costs more than it saves. A lane squares one 22-bit value
with three partial products, about 360 partial-product bits, so the five
lanes need about 1,800. The node unit needs three 20-bit squares and three
full 20 x 20 products, about 2,100 bits, and holds 676 flops for partial
products and the six 39- and 40-bit terms, against 325 flops that leave
the lanes. The lanes' stage-3 sum of three 42-bit operands stays, with a
select of the terms in front of it. If the squares were taken from the
moments unit, which forms the same three squares for usq, the unit would
keep the cross products alone. Scaled by partial-product bits and flops,
that is still about 3,100 cells against 1,052 saved (an estimate, not
built).

The late form moves the population storage without making it smaller. The
five lanes lose 560 flops and 1,074 cells, and the two copies hold 528
flops, with 4 more for the load pulse (1,068 cells with their output
inverters and gates). Each population
must still be held for seven cycles, and a copy holds a whole node for a
whole node interval where the lane held one population for one cycle.

Reading the population again from the collide buffer costs more. An entry
is freed when the moments unit takes it, and the last population of a node
is needed at stage 7, eleven cycles later at the conflict-free pace. At a
four-cycle node interval that keeps about three more entries allocated, at
about 612 cells each from the unit table (3,062 cells for five entries),
about 1,840 cells, and needs a second 304-bit read select across the
entries. These figures are estimates. No buffer sketch was built and the
cycle model was not run with longer entry lives.

4. Exactness
============

Both forms are exact without wider arithmetic than the lane already has.
The node terms are exact products (the squares 39 bits unsigned, the cross
products 40 bits signed), and their sum fits the lane's 42-bit cu^2
register, so stage 4 receives the same value. The late form changes only
where the population comes from.

``make lane-forms-sim`` runs every form in every lane beside the released
lane on random nodes (seeds 1 to 3, 50,000 nodes each), back to back and
with gaps, with the velocity ends and zero mixed in and the rates changed
after drains. All three runs pass. A squares lane with the cross sign of
x and y inverted, and a late form loaded one cycle early, both fail the
same testbench (4,942 and 32,368 of 40,000 results in 2,000 nodes).

.. code-block:: text

    lane forms: 50000 nodes, 1000000 results checked, 0 mismatches
    LANE FORMS PASS

The squares form was also given to the equivalence checker as a step of
the lane proof chain (``make lane-proof-node_squares``). A first run found
a real difference in the harness: the shared unit's load pulse was reset,
while the lane's hold registers take the velocity in reset too. With the
pulse left without reset, the checker found no difference but no proof
either. Its search for a relation between the registers ended at 977 s of a
1,500 s budget (three threads), with 715 registers of the released lane
left without a partner.

.. code-block:: text

    node_squares golden: Verdict: NOT-EQUIVALENT (exit 1)
    node_squares golden: Verdict: INCONCLUSIVE (exit 2)

The figures of section 2 therefore rest on sketches checked by simulation,
not by proof.

5. History
==========

The history gives no reason why these forms were not tried. No commit
message, run record or document mentions per-node squares or a late
population read. The forms that run 18 measured (the folded squarer, the
merged weight stages and the force sign as a carry) all keep the lane's
inputs and the moments unit as released, which the one-step lane proof
relies on, since every register then keeps its release value.

6. Not checked
==============

The sketches were not placed, not put into the engine and not run through
the testbench of the block. The unit build of the whole block was not run
with them, so the five-lane totals are estimates from lanes built alone.
The timing of the broadcast of 237 term bits to five lanes, and of two
304-bit copies beside the moments unit, is unknown. The collide-buffer
variant of the late form was estimated from the unit table only. The squares
form is not proved equal to the released lane.
