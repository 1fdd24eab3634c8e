==========================================================
Run 01: trial synthesis at 5 and 6 lanes
==========================================================

.. ---------------------------------------------------------------------------
.. 01_trial_synthesis.rst : cell count that set LANES
.. ---------------------------------------------------------------------------

1. Run
======

The full RTL was synthesized flat at the SS corner (833.3 ps, LVT first with
SLVT and RVT allowed, registers kept) once with ``LANES`` = 5 and once with
``LANES`` = 6, by ``make synth`` and by the same script on a copy of the RTL
whose top default was 6. The figures below are taken from each run's cell
report. Cell counts include the ten macros, and areas include their
8,427 um2.

========= ========= =========== =============== ============
 LANES     cells     registers   area (um2)      node cycles
========= ========= =========== =============== ============
 5         57,267    12,245      16,682          4
 6         59,877    12,965      17,090          4
========= ========= =========== =============== ============

2. Decision
===========

``LANES`` stays at 5. It comes nearer the planned 50,000 cells, and a sixth
lane leaves the node interval at 4 cycles. Both counts lie above the
estimate, by 15% and 20%. The registers are kept as written (about 5% more
cells) so that the register-level checks pair every one, and neither function
was padded nor cut to reach the estimate. The datapath alone, moments,
five lanes and the accumulator, holds about 28,000 cells, and the crossbar
about 7,000.
