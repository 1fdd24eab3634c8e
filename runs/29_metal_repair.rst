==========================================================
Run 29: release 1.2.1, third attempt at the slew limits
==========================================================

.. ---------------------------------------------------------------------------
.. 29_metal_repair.rst : slew repair of the routed metal change from spares
.. ---------------------------------------------------------------------------

1. Method
=========

Runs of the change before run 28 fixed where each cell went by geometry
before timing was seen: the first assigned the patch's clusters to islands
at the least total distance and isolated tight taps, the second repeated
ring-clock nets about every 40 um with the spares left. The third attempt
(change plan, section 6) keeps run 28's assignment and changes only how the
missing nets are driven, judged round by round by the layout tool's own
timing on the routed and extracted change. Each round reads every pin over
0.29 ns and every register clock pin over 64 ps at SS, hands the far loads
of a weak driver to the strongest free spare within 30 um of it (a BUFx4, a
BUFx2, a tied exclusive-or, or two inverting spares of one island), splits
a net that a spare already drives, leaves a core net whose driver has less
than 40 ps of setup slack, gives far clock sinks a spare buffer of their
own, and routes only the touched nets again. The stage is
``make metal-repair`` (``eco/metal_repair.tcl``), on the routed change of
``make metal``. It is not part of the change that sign-off judges.

Scratch runs of the script were made while the plan was under review
(design review, section 8). The figures below are from ``make
metal-repair`` after it.

2. Result
=========

.. code-block:: text

    free buffer-capable spares at start: 255
    round 1: 203 pins over 290.0 ps (data) or 64.0 ps (clock) at SS
    round 2: 95 ...   round 3: 92 ...   round 4 to 6: 73
      _053156_: no free buffer near 100.1 26.1, left
      eco_n141_far: no free buffer near 103.2 18.2, left
      clknet_leaf_5_ring_clk (clock): no free buffer within 30.0 um of 99.9 122.0, left
    repair   setup wns 3.3 ps  tns 0.0 ps (ss)  hold wns 7.9 ps (ff)

The rounds used 67 spares on 36 nets and stopped at 73 pins over the
rounds' thresholds. Nine nets found no free buffer-capable spare within
60 um: every such spare of the islands in the arbiter and control band (s00
to s03, s08 to s14, s44 to s49) had gone to run 28's logic, taps and
repeaters. Two core nets were left by the slack rule (the count's clear
gate at 35.5 ps and the tapped base net ``net11395`` at 31.3 ps). The
layout tool's report at the sign-off limits:

====================================== ================ ================
 figure                                 run 28           run 29
====================================== ================ ================
 pins over 0.32 ns, SS                  168 (0.595 ns)   67 (0.582 ns)
 pins over 0.32 ns, TT                  35 (0.379 ns)    17
 pins over the limits, FF               0                1 (capacitance,
                                                         39.5 fF against
                                                         23.0 at an AOI21)
 ring clock pin, TT                     60.9 ps          61.4 ps
 setup, SS                              +34.9 ps         +3.3 ps (the
                                                         count's crossing)
 hold, FF                               +7.8 ps          +7.9 ps
 spares used                            523              590
====================================== ================ ================

Run 28's figures are sign-off's; run 29's are the layout tool's, which read
0.594 ns where sign-off read 0.595 on run 28's worst pin. Setup fell to
+3.3 ps because the crossing from the count into the ring copy now passes
through the repeaters of run 28 and those added here (its bound is one core
period). A second scratch run with the slack rule at 25 ps and inverter
pairs allowed on clock leaves reached 48 pins at SS and 8 at TT, but setup
went to -7.4 ps and hold at FF to -70.1 ps, the clock pairs' latency.
A third scratch run after the review took its findings H1 to H3: inverter
pairs across neighbouring islands, the scan enable tree read without its
case analysis, a repeater half way along a wire to one or two far loads,
the slack rule at the loads that move, and a double-width rule on clock
leaves that no spare buffer reached. It read 81 pins at SS and 13 at TT,
with setup at -6.6 ps and hold at -89.7 ps at FF on the ring copy flop of
the widened leaf, and was not kept.

3. Conclusion
=============

The third attempt does not close. The slew limit needs a strong driver near
each load group in the arbiter and control band, and the base has none left
there once the change's own logic is placed. Sign-off was not run on it,
because the layout tool's own report shows it open. The count goes into the
full-layer release 1.3 (run 30), and release 1.2.1 stays as run 28 built it:
``make metal`` rebuilds it, and its rows stay in ``signoff/pending`` with run
28's figures, the best of the three attempts at setup and the one that
sign-off judged.

4. Not run
==========

* Sign-off, DRC and equivalence of the repaired change, which is not
  released.
* A re-assignment of run 28's logic that frees buffer-capable spares in the
  control band. Every cell of the patch there drives or reads the count,
  its copy or their control, so freeing one moves a long wire elsewhere.
