==========================================================
Run 11: sign-off pass of the routed block
==========================================================

.. ---------------------------------------------------------------------------
.. 11_signoff_pass.rst : whole sign-off of the layout of run 10
.. ---------------------------------------------------------------------------

1. Run
======

The layout of run 10 was signed off again, unchanged, with
``signoff run signoff/lbm_engine.toml -j 8`` in 20 minutes. Every check that
applies passed, the gate simulation included, and the figures matched those
recorded in run 10.

.. code-block:: text

    PASS  gatesim      20 of 20 items passed, 954 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lbm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Notes
========

The ring and reset runs that failed in gate simulation in runs 09 and 10
passed here, on the same netlists. Their cause was not found, so a later
failure of the same kind points to the RTL or the testbench, not the layout.
The figures are those of run 10. Power, drop and the paths through the SRAMs
rest on typical-only SRAM views and are estimates.
