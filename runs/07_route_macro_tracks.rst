==========================================================
Run 07: north SRAM pins off the M4 tracks
==========================================================

.. ---------------------------------------------------------------------------
.. 07_route_macro_tracks.rst : new synthesis, outline and pin access
.. ---------------------------------------------------------------------------

1. Cause
========

The ring registers changed in the RTL after run 06, so the block was
synthesized again and the flow run from the floorplan. The new netlist gave a
core of 535 rows instead of 536. The north banks sit flush with the core top,
so their origin moved to y = 104.61 um, which is not a multiple of the 48 nm
M4 track pitch. The router found no access point on any pin of the four north
banks and stopped.

.. code-block:: text

    floorplan: core 231.066 x 144.450 um, 535 rows of 4279 sites
    [ERROR DRT-0073] No access point for g_bank\[3\].u_pop_bank.u_sram/rd_out[0]
    (fakeram_256x64). 556 pins have none ... 556 pins of blocks lie on no track
    of their layer

The figures at global route, before the stop, are in the table below.

2. Fix
======

The core height is now rounded up to a multiple of 8 rows (2.16 um), which is
also a multiple of the M4 pitch, so a macro flush with either core edge has
its pins on tracks whatever the synthesized area.

3. Results
==========

The table gives the stage figures of the stopped run and of the run after the
fix.

=============================== ============ ============
 figure                          before       after
=============================== ============ ============
 rows                            535          536
 setup WNS at SS after CTS (ps)  +15.4        +18.6
 setup WNS at SS, global (ps)   +7.1         +7.3
 hold WNS at FF, global (ps)    +8.1         +6.3
 global route overflow           0            0
 router markers                  stopped      0
=============================== ============ ============
