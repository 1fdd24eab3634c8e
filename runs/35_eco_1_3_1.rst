==============================================================
Run 35: release 1.3.1, the Vt ECO held to 1.340 mW
==============================================================

.. ---------------------------------------------------------------------------
.. 35_eco_1_3_1.rst : derived ECO margins and three attempts at 1.340 mW
.. ---------------------------------------------------------------------------

1. Goal
=======

Release 1.3.1 is release 1.3's closed layout with a new Vt ECO. Its goal is
release 1.2's signed-off ECO leakage, 1.340 mW at TT (run 27), so that the
revision that replaces release 1.2 leaks no more than it did. The replay
count's registers and their own cones leak 0.030 uW at their ECO threshold
by sign-off's per-instance figures of run 31::

    make power-share POWER_NETLIST=build/eco/lbm_engine.v \
        POWER_INSTANCES=build/signoff/lbm_engine_vt/power/instances.tsv POWER_COLUMN=leakage_w
    leakage_w: count registers 55: ... (0.015 uW); with exclusive cones 212 cells: ... (0.030 uW)

That is under 1 uW, so the bound takes nothing for them. Release 1.3's ECO
read 1.343 mW. The ECO configuration also carries the closed layout's setup
goal of +26.2 ps now, so that no setup margin is given away for leakage.
The closed layout is release 1.3's, rebuilt from the committed files: its
DEF and the first rebuilt ECO matched run 31 byte for byte.

2. Margins and guards
=====================

Each setting of the ECO was derived from what it covers (specification
section 9). The table gives the settings before and after.

===================== ================ ============== ==========================================
 setting               release 1.3      release 1.3.1  derivation
===================== ================ ============== ==========================================
 setup margin          20 ps, raised    27.0 ps        goal +26.2 ps, plus 0.53 ps by which the
                       to 27.73 ps                     ECO's timing reads above sign-off at most
                                                       (run 33), plus the 0.25 ps tolerance
 hold margin           15 ps            6.5 ps         6.0 ps by which it reads hold above
                                                       sign-off at most, plus the tolerance; the
                                                       closed layout's worst hold raises it to
                                                       7.36 ps
 port register guard   150 ps, 30 ps    the margins    the constraints time the port registers
                                                       against the chip's budgets at every corner
 SRAM register guard   150 ps, 30 ps    110 ps,        the margins plus the spread that the 10%
                                        46.5 ps        derate of the typical SRAM model leaves
                                                       out: 218 ps x (1.48 - 1.10) = 83 ps at SS,
                                                       218 ps x (0.90 - 0.72) = 40 ps at FF
 slew share            0.50             0.62           0.9 of the limit over 1.43, the most that
                                                       RVT slews above SLVT at SS
 tolerance             0.25 ps          0.25 ps        unchanged
 lowest step           5 ps             0.5 ps         a search setting, attempt 2
 wires                 layout tool's    OpenROAD's     attempt 3
                       extraction       SPEF
===================== ================ ============== ==========================================

The cell ratios come from ``make corner-ratio``: over six common cells in
three flavours, SS runs 1.30 to 1.48 times TT and FF 0.72 to 0.80 times TT.
The SRAM's hold at its inputs (50 ps) carries no derate, and a real SRAM's
would shrink at FF, so the hold guard follows the read output alone. The
SRAM guard is read before a swap, as in release 1.3, and the register's
own swap may take up to about 20 ps of it.

3. Attempts
===========

Each attempt ran ``make eco`` from the closed database at 8 threads. The
leakage is the layout tool's at TT (``eco/power.tcl``), which read release
1.3's ECO 4.3 uW below sign-off.

========================================== ========== ========= ======== =========
 attempt                                    cells uW   total mW  RVT      setup SS
========================================== ========== ========= ======== =========
 release 1.3 (run 31)                       49.7       1.3387    82.66%   +27.5
 1, derived margins and guards              48.3       1.3373    82.72%   +26.4
 2, and steps down to 0.5 ps                48.1       1.3371    82.78%   +26.4
 3, and OpenROAD's wires                    45.6       1.3346    83.27%   +26.4
 3, wires read before the constraints       44.7       1.3337    83.17%   +26.8
========================================== ========== ========= ======== =========

Attempt 1 gave 1.4 uW. The probe of run 33 had found only 0.6 uW on cells
that keep 25 ps or more alone at RVT, so a margin two ps lower could not
reach the goal. Attempt 2 let the sweep try every cell with slack above the
margin and gave 0.2 uW more. Attempt 3 changed the ECO's timing: the layout
tool's extraction read setup up to 27 ps below sign-off, so the margin held
cells whose paths had that much more slack at sign-off. With OpenROAD's
SPEF the ECO reads the closed layout's setup at +32.7 ps against sign-off's
+33.2 ps, and the swaps may use the slack down to the margin. The first
run of attempt 3 read the SPEF after the constraints, and so the port
budgets counted from the mean clock arrival without wires; one stream
endpoint then read 2.49 ps above sign-off. The last row reads the SPEF
before and after the constraints, with the margins of section 2 measured
on that timing. It is release 1.3.1's ECO.

4. Sign-off
===========

Sign-off judged the ECO with ``--record`` at commit b54aa70 with the
working tree's pending list:

.. code-block:: text

    signoff run signoff/lbm_engine_vt.toml -j 8 --record
    FAIL  goals        9 of 10 items passed
            fail pending/leakage_power_mw: nothing fails under the pending row
            lbm_engine_vt:goals:leakage_power_mw: remove the row
    SIGNOFF FAIL lbm_engine_vt (not signed off): 28 passed; failed: goals

Every check passed, frozen (25 of 25), equivalence, LVS, DRC on the default
draw, slack, clocks, electrical and IR among them, and every goal item
passed, the leakage and setup goals included. The one failure is the
pending row of release 1.3's goal, which the run read at its start and which
was taken off the list while it ran, since the goal is now met. A second
record run on the same layout, with the row gone (commit f45b3be and the
integration notes after it), gave::

    PASS  goals        9 of 9 items passed
    SIGNOFF PASS lbm_engine_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote the same figures to ``runs/signoff.csv``.

============================== ============== ==============
 figure                         release 1.3    release 1.3.1
============================== ============== ==============
 TT leakage                     1.343 mW       1.3377 mW
 power on the workload          90.13 mW       90.10 mW
 setup, func, SS / TT / FF      +30.5 / +172.4 +26.8 / +164.1
                                / +244.5 ps    / +239.6 ps
 hold, func, FF / SS / TT       +7.1 / +18.5   +7.1 / +18.5
                                / +12.8 ps     / +12.7 ps
 setup and hold, shift, SS      +436.1, +18.5  +436.1, +18.5
 slew                           no pin over    no pin over
 RVT, SLVT                      82.66%, 3.76%  83.17%, 3.10%
============================== ============== ==============


5. Own checks
=============

On the ECO layout of section 3's last row:

.. code-block:: text

    chain 0: 1685 flops, 1701 bits compared, 0 wrong       (and chains 1, 2)
    PASS  SLVT share 3.10% at most 25.00%
    PASS  RVT share 83.17% at least 35.00%
    check_floorplan: all passed
    check_spares: all passed

The hand-off views were built from this ECO and checked (``make handoff
check-handoff check-liberty``): LEF, GDS, Liberty, both SDCs and the SPEF
pass, and the Liberty views lie within the check's tolerance at every
corner (worst setup offset +4.00 ps at SS, +3.38 at TT, +2.14 at FF).

6. Not run
==========

* The ECO layout's DRC over the nine further seeds of run 26 was not run
  for release 1.3.1. Only sign-off's default draw judged it.
* No release run from a clean clone was made for release 1.3.1.
* Power, leakage and the SRAM paths rest on the abstract SRAM models and are
  estimates.
