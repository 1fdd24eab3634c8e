==========================================================
Run 03: SRAM clock pins on the register tree
==========================================================

.. ---------------------------------------------------------------------------
.. 03_cts_sram_clock.rst : SRAM clock leaves and port register skew
.. ---------------------------------------------------------------------------

1. Cause
========

The first clock tree took the ten SRAM clock pins off before the tree was
built and put each one back on the nearest ungated leaf net of the register
tree afterwards. Both neighbor macros landed on one leaf, which also drove 18
stream port registers. That leaf then carried 62 fF and gave a 110 ps edge, so
its registers were clocked 42 ps after the mean arrival at SS and the SRAMs up
to 130 ps after it. Hold repair into the SRAM data pins needed 3,779 buffers.

The lines below are from the SS path to ``u_stream_port.packet_active``.

.. code-block:: text

    18   61.81  110.14   55.28 1156.10 ^ clkbuf_leaf_153_clk/Y (BUFx8_ASAP7_75t_L)
                112.70    8.99 1165.09 ^ u_stream_port.packet_active$_DFF_P_/CLK
    clk  ss  mean 314.5  port registers 1072  worst offset 42.0  u_stream_port.packet_active

2. Fix
======

Each SRAM clock pin now gets a leaf buffer of its own, of the same cell as the
nearest register leaf and driven from that leaf's parent net, placed at the
SRAM pin. The register leaves keep their load, and the SRAMs sit one buffer
deep like the registers.

3. Results
==========

The table compares the two trees after repair at both corners, with
estimated parasitics.

=============================== ============ ============
 figure                          before       after
=============================== ============ ============
 setup WNS at SS (ps)            +22.8        +20.3
 TNS at SS (ps)                  0            0
 hold WNS at FF (ps)             +5.2         +6.0
 port register offset (ps)       42.0         14.1
 hold buffers                    3,779        2,457
=============================== ============ ============

The SRAMs still arrive up to 70 ps after the register mean (bank 1, 55 um
from its nearest leaf). That costs only setup on the SRAM read paths, which
met.
