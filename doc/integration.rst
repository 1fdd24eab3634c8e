==========================================================
LBM collide-and-stream engine: integration notes
==========================================================

.. ---------------------------------------------------------------------------
.. integration.rst : what the chip needs to place and connect the block
.. ---------------------------------------------------------------------------

1. Block
========

``lbm_engine`` is a flat hard macro with one supply pair. The figures below
are those of the layout of run 02 and its routed successor. Figures that rest
on the abstract SRAM models are estimates.

==================================== =========================================
 item                                 value
==================================== =========================================
 die                                  235.386 x 149.04 um
 core                                 231.066 x 144.72 um
 supply pins                          VDD and VSS, straps on M9
 signal layers                        M1 to M7 (pins on M4 west, M5 south)
 keep-out                             25 x 25 um at the north-east corner of
                                      the die, no cells and no routing on M1
                                      to M4, for the cluster's process
                                      monitor and thermal sensor
 macros                               eight fakeram_256x64, two
                                      fakeram_256x128
==================================== =========================================

The pins are placed by interface as listed below.

============= ==================================================================
 edge          pins
============= ==================================================================
 west          ``s_axis_*`` on the lower half, ``clk`` and ``rst_n`` in the
               middle, ``m_axis_*`` on the upper half, on M4
 south         ``ring_*``, ``ring_clk`` and ``ring_rst_n`` in the west part,
               ``scan_*`` in the east part, on M5
============= ==================================================================

2. Clocks and resets
====================

``clk`` (833.3 ps) and ``ring_clk`` (5 ns) are asynchronous to each other.
Both resets are asynchronous at the pins and are synchronized inside, so the
chip needs no reset sequencing between the domains. Each reset must be held
low for at least 40 ns with both clocks running. After a core reset the
fabric sends one no-operation packet before any other, as the interface
specification requires. In scan shift both clocks run at 10 ns and
``scan_en`` is high.

3. Boundary timing
==================

The stream ports are budgeted 330 ps outside the block and the ring ports
2.5 ns, both counted from the mean clock arrival at the block's registers, so
the chip's clock tree must deliver ``clk`` and ``ring_clk`` to the pins with
the insertion delay of the block's own tree taken into account. In the
signed-off layout (run 12) the mean insertion delay of ``clk`` is 308 ps at
SS, 230 ps at TT and 186 ps at FF, and that of ``ring_clk`` 151, 115 and
95 ps. The port registers lie within 12 ps of the mean. Every stream and ring output is
driven by a register, and every input enters a register through at most a
few gates.

4. Host loop
============

Software configures NODES, OMEGA and FORCE once, loads the neighbor lists
and both population copies over the stream, and then repeats: write
CTRL.start, poll STATUS until done, exchange the halo over the stream, write
the next start, and read MOMENTUM and STEP_CYCLES of the finished step while
the next step runs. With that loop the porous workload takes 4.84 core cycles
per node from start to start, against 4.15 inside a step.

5. Power
========

Each 256x64 macro is taken at 3 mW and each 256x128 macro at 5 mW for IR
analysis. The grid feeds the M1 rails from M9 straps over stacked vias, and
reaches the macros' M4 supply pins from M9. The static drop limit of 2% per
rail is the block's share. The chip's own drop adds to it.
