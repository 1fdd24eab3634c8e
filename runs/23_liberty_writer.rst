==========================================================
Run 23: setup offsets of the release 1.1 Liberty views
==========================================================

.. ---------------------------------------------------------------------------
.. 23_liberty_writer.rst : model writer's data arrival against the block
.. ---------------------------------------------------------------------------

1. Runs
=======

The views, parasitics and ECO database of release 1.1 as released (a clean
clone of commit b94022a) were checked again with::

    make check-liberty HANDOFF_DB=.../eco/lbm_engine.odb HANDOFF_BUILD=.../handoff THREADS=4

The failing setup arcs were then split at the index points of the views'
own tables. ``flow/liberty_split.tcl`` times every input of the database
in the layout tool, one corner a session, from the constraint copy that the
views were written from (no input drivers), with the clock ports and the
input under test set to an index slew by ``set_input_transition``. Each
other input is held either at 0 ps (``LIBERTY_OTHERS=zero``) or at the last
slew of its own table in the view (``LIBERTY_OTHERS=table``).
``flow/liberty_split.py`` reads the records as ``make check-liberty`` does
and compares each setup arc with the raw written model
(``work/lbm_engine_CORNER.model.lib``) at the same point::

    LIBERTY_CORNER=SS LIBERTY_DB=... LIBERTY_SPEF=... \
    LIBERTY_SDC=.../work/lbm_engine.func.model.sdc \
    LIBERTY_VIEW=.../work/lbm_engine_SS.model.lib \
    LIBERTY_CLOCK_SLEW=20 LIBERTY_DATA_SLEW=40 LIBERTY_OTHERS=table \
    LIBERTY_REPORT=split_SS_table_40.txt THREADS=4 $(PNR_RUN) flow/liberty_split.tcl
    python3 flow/liberty_split.py --corner SS --liberty .../work/lbm_engine_SS.model.lib \
        --report split_SS_table_40.txt --step split_SS_table_0.txt

Both were run at 0, 10, 20, 40, 80 and 160 ps of data slew and 20 ps of
clock slew, with each setting of the other inputs, at SS, TT and FF. The
single-path experiments of section 4 (assigned delays and checks, disabled
arcs, models written again) were made in scratch sessions with the same
libraries, database, parasitics and constraints, and are not kept in the
project.

2. Check on the released views
==============================

The check fails on setup at SS and TT and passes at FF. The failing arcs
from its log are::

    FAULT liberty SS: ring_in_data[3] setup rise from ring_clk: view 410.58 ps, block 403.10 ps
    FAULT liberty SS: ring_in_data[3] setup fall from ring_clk: view 426.79 ps, block 420.06 ps
    FAULT liberty SS: ring_in_data[1] setup fall from ring_clk: view 513.76 ps, block 507.30 ps
    FAULT liberty SS: ring_in_data[0] setup fall from ring_clk: view 516.39 ps, block 510.01 ps
    FAULT liberty SS: ring_in_data[4] setup rise from ring_clk: view 346.63 ps, block 340.89 ps
    FAULT liberty TT: ring_in_data[3] setup rise from ring_clk: view 263.90 ps, block 258.80 ps
    FAULT liberty TT: ring_in_data[3] setup fall from ring_clk: view 275.87 ps, block 270.83 ps

Run 22 measured the views of commit 51c5edc, before the clock buffers were
kept between the strap crossings of their rows. Its FF figure does not
appear on the released layout, where m_axis_tready differs by -0.21 ps at
FF. The worst setup difference (view minus block) of each corner is given
below.

================== ============== ============== ==============
 database            SS (ps)        TT (ps)        FF (ps)
================== ============== ============== ==============
 51c5edc (run 22)   +7.60          +5.08          -7.21
 b94022a            +7.47          +5.10          +3.45, -2.00
================== ============== ============== ==============

3. Split at one arc a corner
============================

The arc ring_in_data[3] setup rise was split at the index point of 20 ps
clock slew and 40 ps data slew. Its worst path at every corner ends at
u_ring_node.u_ring_frame.ring_out_data[2]. The lines of the block's report
at SS are::

      40.0000    0.0000 2630.2732 ^ ring_in_data[3] (in)
      70.9633    1.2732 3113.7666 v u_ring_node.u_ring_frame.ring_out_data[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        3113.7666   data arrival time
              5000.0000 5000.0000   clock ring_clk (rise edge)
      20.7433    1.3452 5111.5503 ^ u_ring_node.u_ring_frame.ring_out_data[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
               -32.1384 4929.4119   library setup time

The data path carries the late derate of 1.05 and the capture clock the
early derate of 0.95, as constrained. Reconvergence credit is zero. The
block's terms and the view's value at that point are given below, with the
terms that reproduce the view.

==================================== =========== =========== ===========
 term (ps)                            SS          TT          FF
==================================== =========== =========== ===========
 block data delay, pin to D           483.49      325.81      237.10
 block capture latency, pin to CLK    111.55      86.19       71.30
 block setup time                     32.14       21.93       16.63
 block setup arc                      404.08      261.54      182.43
 view setup arc                       408.57      263.99      183.29
 view minus block                     +4.49       +2.45       +0.86
 other inputs at their last index     +6.84       +4.83       +3.28
 port net at a step                   -2.35       -2.38       -2.43
 capture latency                      0.00        0.00        0.00
 view data delay                      487.92      328.20      237.90
 view setup time                      32.20       21.99       16.69
==================================== =========== =========== ===========

The offset lies in the data arrival. Of the other inputs' term, 0.06 ps is
setup time, because their slews change the slew at D. The view's setup time
and capture latency are those of the block at the same slews, and its
dependence on the clock slew equals the block's to 0.01 ps.

4. Cause
========

The model writer makes three choices of its own in the data path. Each was
reproduced in the block, and together they give the view's setup tables.

Every other input stands at the last slew of its own table (its
``max_transition``, 263 to 320 ps) while one input is timed. Where paths
from several inputs meet, the larger slew passes on. On ring_in_data[3]
most of the term (5.4 of 6.8 ps at SS) lies in _081216_ (OR2x2), whose
other input comes from ring_in_data[6]. Timed in that state, every setup
arc at 0 ps data slew equals the view within 0.01 ps at every corner, the
arc below excepted. The term makes the view pessimistic. It reaches +6.83
ps at SS, +4.82 ps at TT and +3.28 ps at FF, on the ring inputs only.

The port's own net is timed once, for a step, and that wire delay is kept at
every slew of the table. In the block the delay of a long port net grows
with the input slew (s_axis_tdata[36] at SS: 18.6 ps at 0 ps, 22.5 ps at
40 ps and 26.6 ps at 160 ps). The term makes the view optimistic. Taken
off, with the other inputs at their last index, the 296 setup arcs equal
the view within -0.02 to +0.03 ps at all six slews and three corners, the
arc below excepted. The term at each slew is given below.

============== ========= ========= ========= ========= =========
 corner         10 ps     20 ps     40 ps     80 ps     160 ps
============== ========= ========= ========= ========= =========
 SS             -1.00     -1.99     -3.96     -6.76     -8.03
 TT             -1.00     -1.99     -3.96     -6.78     -8.08
 FF             -1.00     -1.99     -3.96     -6.82     -8.15
============== ========= ========= ========= ========= =========

The worst port is s_axis_tdata[36] at the higher slews. The ring inputs
reach -2.5 ps, scan_in[0..6] -4.3 ps and scan_in[7] -1.8 ps.

Paths through an arc that starts at an output pin are left out, which the
full adders have from CON to SN. The rise arc of m_axis_tready at SS, whose
worst path runs through two FAx1 carries to out_count[2], is 0.61 ps short
in the view. With the CON to SN arcs of every FAx1 disabled, the block
gives the view's value at every corner (140.83, 90.25 and 61.13 ps at
0 ps). This is the per-register offset of run 22 on out_count[1] and
out_count[2] (up to -7.5 ps at FF on that layout). The term makes the
view optimistic.

These tests ruled out the other causes. With the setup of all 51 capture
registers of ring_in_data[3] assigned to 30 ps in both sessions, the view
moved with the block and the offset stayed (+4.43 against +4.49 ps at
40 ps). With every cell and net delay of the worst path assigned, the view
equalled the block to 0.06 ps. With cell delays assigned and wires free,
the offset followed the port net's wire alone. Another corner's or derate's
values, an ideal clock and reconvergence credit would move the clock or
setup terms, which agree.

5. Inputs of the flow
=====================

The inputs that the flow gives the writer do not cause the offsets. The raw
model written with ``set_input_transition`` of 20 ps on every input, and
the one written from the constraints with their BUFx4 drivers, are both
identical byte for byte to the released model, so no slew or driver of the
session reaches the tables. The block, timed in the view's own session
with the same three Vt libraries of the corner, the SRAMs' typical views,
the SPEF and the view's constraints, reproduces every setup table once the
three terms are applied, so the libraries, corners, parasitics and loads
agree. The warning that path exceptions with -through or -to are left out
touches no port arc. No input of the flow can bring the arcs within 5 ps.

``make check-liberty`` reads each view at the slew that the constraints'
BUFx4 driver gives at the port. On ring_in_data[3] rise, a ramp of that
slew gives a larger block figure than the driver does, so the check's
difference holds a reading term beside that of the tables, as given below.

============ ========== ============= ============== ============ ==========
 corner       view       block, ramp   block, driver  tables       reading
============ ========== ============= ============== ============ ==========
 SS           410.58     406.44        403.10         +4.14        +3.34
 TT           263.90     261.42        258.80         +2.48        +2.62
 FF           182.79     181.68        179.43         +1.11        +2.25
============ ========== ============= ============== ============ ==========

6. Outcome
==========

The model writer is at fault. No fix was made, and the tolerance stays at
5 ps. ``make check-liberty`` is the project's own check that stands in for
the views. The bounds of view minus block over every arc of the check are
given below (304 setup, 296 hold, 296 late and 296 early clock-to-output
arcs a corner).

=================== ==================== ==================== ====================
 kind                SS (ps)              TT (ps)              FF (ps)
=================== ==================== ==================== ====================
 setup               -0.83 to +7.47       -1.36 to +5.10       -2.00 to +3.45
 hold                -2.99 to +0.29       -2.48 to +0.30       -1.34 to +1.19
 clock-to-output,    -1.03 to +0.79       -0.82 to +0.56       -0.47 to +0.38
 late
 clock-to-output,    -1.05 to +0.19       -0.81 to +0.15       -0.53 to +0.04
 early
=================== ==================== ==================== ====================

Seven setup arcs exceed 5 ps, all on ring inputs at SS and TT, and all with
the view larger than the block.

7. Not checked
==============

The split covers the setup tables. The hold tables were compared at the
index points on ring_in_data[3] at SS only (seven data slews, every point
within 0.01 ps), and the clock-to-output tables only through the check. The
slews above 160 ps of each table were not timed. The writer's three terms
were reproduced in the block, not read from the writer, and the data path
term at slews above the check's points rests on the port wire figures of
section 4. The views of release 1.0 were not split.
