==========================================================
Run 21: DRC of release 1.0 over further windows
==========================================================

.. ---------------------------------------------------------------------------
.. 21_drc_coverage.rst : sign-off DRC with further seeds on both layouts
.. ---------------------------------------------------------------------------

1. Runs
=======

Sign-off's DRC runs its deck on 72 of the die's 360 windows, drawn by the
run's seed. Release 1.0's run judged the same 72 windows on the closed and
the ECO layout. To judge more of the die, the DRC check was run again on
both layouts of release 1.0 (the build of run 16, commit c93c267) with
further seeds, each run with its own output folder::

    signoff run signoff/lbm_engine.toml --only drc --seed N -j 3 --out ...
    signoff run signoff/lbm_engine_vt.toml --only drc --seed N -j 3 --out ...

Each window was identified by the cell of a 24 x 15 grid that holds the
centre of its clipped shapes, so that windows of different seeds could be
counted once. The seeds were chosen for new windows from the draws of 68
seeds, whose windows were written and whose runs were then stopped before
the deck ran.

2. Results
==========

Every run passed, with no marker outside the rules that stock blocks break
too. The table gives the windows judged at least once.

================ =============================================== ========= ==========
 layout           seeds beside the default                        windows   of 360
================ =============================================== ========= ==========
 closed           2 3 10 11 12 16 17 33 38 39 40 44 46 51 54      271       75.3%
 ECO              2 3 10 11 12 16 17 33 38 39 40 46 51 54         267       74.2%
================ =============================================== ========= ==========

.. code-block:: text

    PASS  drc   (each run)  0 violations; 43,023 to 48,073 markers in the 15 stock rules, not judged

3. Not reached
==============

The aim of 90% (324 windows) was not reached. The draw favours windows
dense with cells: the 68 seeds whose windows were written reach 306
distinct windows between them, and most further seeds add one new window or
none, so 90% would take about forty more runs on each layout. Each run
takes 8 to 16 minutes on three cores. The runs were stopped to leave the
cores to the release 1.1 runs. The layouts of release 1.1 were judged only
on the default draw of their sign-off.
