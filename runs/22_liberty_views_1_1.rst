==========================================================
Run 22: Liberty views of release 1.1 against the block
==========================================================

.. ---------------------------------------------------------------------------
.. 22_liberty_views_1_1.rst : view check failure on the release 1.1 layout
.. ---------------------------------------------------------------------------

1. Failure
==========

``make check-liberty`` on the release 1.1 ECO database and its views
(commit 51c5edc) failed on setup at every corner. Hold and clock-to-output
stayed within 2.8 ps. The failing arcs from the check's log are::

    FAULT liberty SS: ring_in_data[3] setup rise from ring_clk: view 413.49 ps, block 405.89 ps
    FAULT liberty TT: ring_in_data[3] setup rise from ring_clk: view 263.70 ps, block 258.62 ps
    FAULT liberty FF: m_axis_tready setup rise from clk: view 60.33 ps, block 67.54 ps

The worst setup difference (view minus block) of each corner is listed below
against release 1.0.

=================== =========== =========== ===========
 release              SS (ps)     TT (ps)     FF (ps)
=================== =========== =========== ===========
 1.0                 +4.5        +3.8        +2.5
 1.1                 +7.60       +5.08       -7.21
=================== =========== =========== ===========

2. Diagnosis
============

The views were written again from copies of the database in sessions of
one corner, with every other capture register of the port held out by
disabled check arcs, so that each view carries the arc of one register.
The block was timed in the same session at the table's own index points,
which removes the lookup from the comparison. The offsets at 10 ps clock
and data slew are given below.

==================================== ====== ======== ============= ============= ===============
 port and capture register            edge   corner   propagated    ideal clock   no derates
==================================== ====== ======== ============= ============= ===============
 ring_in_data[3], ring_out_data[7]    rise   SS       +6.03 ps      +6.03 ps
 ring_in_data[3], ring_out_data[7]    fall   SS       +4.11 ps
 m_axis_tready, out_count[2]          rise   FF       -7.53 ps      -7.52 ps      -7.17 ps
 m_axis_tready, out_count[2]          fall   FF       -4.03 ps
 m_axis_tready, out_count[1]          rise   FF       -5.85 ps      -5.85 ps
==================================== ====== ======== ============= ============= ===============

The block's capture latency is 154.55 ps for both out_count registers, which
share their leaf buffer, yet their offsets differ by 1.7 ps. With ideal
clocks the latency is zero on both sides and the offsets stay. Every path
starts at a port, so the reconvergence credit is zero, and the registers are
plain scan flops on the buffer tree, behind no clock gate. Written and timed
without parasitics, the two rise offsets stay at -6.93 ps (out_count[2], FF)
and +5.63 ps (ring_out_data[7], SS), so the extraction is not the cause
either. The offsets are therefore not in the clock latency, the derates,
reconvergence, clock gating, the parasitics or the lookup. They lie in the
data path delay or the setup time that the model writer takes for these
registers, and they are larger than the 3.9 ps seen on release 1.0 at SS.

3. Outcome
==========

No fix was found within the flow, and the tolerance stays at 5 ps. The check
still fails on the release 1.1 views. Whether the offset sits in the data
delay or in the setup time was not separated, and the hold and
clock-to-output arcs of single registers were not measured.
