==========================================================
Run 12: sign-off at the RTL freeze
==========================================================

.. ---------------------------------------------------------------------------
.. 12_signoff_freeze.rst : whole sign-off of the frozen RTL and bench
.. ---------------------------------------------------------------------------

1. Run
======

After the bench gained the coverage cases and the start sweep, and the die
area became a goal, ``signoff run signoff/lbm_engine.toml -j 8`` was run once
more on the layout that a clean ``make final`` rebuilds bit for bit (the DEF
of a fresh clone equals that of the working tree). It took 20 minutes.

.. code-block:: text

    PASS  coverage     5 of 5 items passed, 544 s
    PASS  gatesim      20 of 20 items passed, 920 s
    PASS  mutants      2 of 2 items passed, 1084 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lbm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Figures
==========

The table gives the main figures. Power, IR drop and the paths through the
SRAMs rest on their typical-only views and are estimates.

=============================== ==============
 figure                          value
=============================== ==============
 setup slack func SS (ps)        +20.3
 hold slack func FF (ps)         +6.7
 setup slack shift SS (ps)       +472.4
 clock skew (ps)                 25.8
 port register offset (ps)       12.0
 clock pin slew at TT (ps)       29.7
 lines, branches covered         100%, 100%
 mutants caught                  29/30, 19/20
 power (mW)                      92.0
 static IR drop (%)              1.68
 router violations, DRC          0, 0
 die (um)                        235.386 x 149.04
 placed cells                    66,759
=============================== ==============

3. Notes
========

The gate simulations that failed in runs 09 and 10 ran against bench files
that were being edited at the time, and the failing message of run 10 is not
in the bench as it now stands. Every run passed here on both netlists from
all four starts. The cause of the earlier failures was not isolated, so it
stays listed as a weakness in the verification record. The two mutant
survivors are explained there too: one changes a register that a legal reset
always clears before it can be seen, and the other is equivalent.
