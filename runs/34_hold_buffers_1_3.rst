==========================================================
Run 34: hold buffers of release 1.3 by group and cause
==========================================================

.. ---------------------------------------------------------------------------
.. 34_hold_buffers_1_3.rst : every hold buffer of the 1.3 closed layout traced
.. ---------------------------------------------------------------------------

1. Runs
=======

Release 1.3's closed layout (run 31) holds 2,936 hold buffers, 581 more than
release 1.2. Run 30 traced about 140 of the rise to the stream port's input
registers. This run traces every buffer on the closed database as built,
with no layout change, against sign-off's SPEF and per-instance power of
run 31. ``make hold-trace`` times the database in one session for each
corner and mode, FF, SS and TT in the functional and the shift mode, and
writes the worst hold path through each buffer. The tables are then built
from the six sessions::

    make hold-trace THREADS=4 HOLD_SPEF_DIR=build/hold_trace/signoff_31 \
        HOLD_INSTANCES=build/hold_trace/signoff_31/instances.tsv

The sessions read sign-off's worst hold slack exactly (run 31, section 3),
so the paths are timed as sign-off timed them:

.. code-block:: text

    hold_trace: FF func, 2936 hold buffers, 2936 with a hold path, worst hold 7.11 ps
    hold_trace: SS func, 2936 hold buffers, 2936 with a hold path, worst hold 18.50 ps
    hold_trace: TT func, 2936 hold buffers, 2936 with a hold path, worst hold 12.84 ps
    hold_trace: 2936 hold buffers, stream input minimum delay 328, other input minimum delay 0,
        SRAM output hold 0, SRAM input hold 820, scan shift 19, clock skew 0, short path 0,
        repair margin 1769; report build/flow/final/hold_trace/hold_trace.rpt

The shift mode reads the same slack at each corner. The target was seen to
fail on a missing SPEF and on the clock tree stage's database read with the
final layout's SPEF. The table script, run alone on edited copies of the
session tables, failed on a buffer left without a path, on tables with no
buffer and on a table cut short:

.. code-block:: text

    Error: hold_trace.tcl, 15 hold_trace: no file at build/hold_trace/missing/FF.spef
    make: *** [flow/checks.mk:100: hold-trace] Error 1
    Error: hold_trace.tcl, 50 hold_trace: 287 drivers partly annotated by
        build/hold_trace/signoff_31/FF.spef, which belongs to another layout
    hold_trace: hold14568 has no hold path at FF in either mode
    hold_trace: no hold buffer in the FF func session
    hold_trace: fail_py/func_FF.tsv ends early, without its traced line

2. Rules
========

Each buffer is judged by its deciding path, the worst hold path through its
output at FF in the functional mode. A buffer whose path ends on an SI pin
is judged in the shift mode instead. Its group is the RTL hierarchy of that
path's endpoint, and its pin kind is the endpoint pin. Of the buffers, 322
delay more than one endpoint and 39 endpoints in more than one group. They
are assigned with their deciding path, which the worst of their endpoints
sets.

A buffer is repair margin when the layout meets hold without it at
sign-off's figures. The buffers are taken out latest inserted first (the
highest instance number first). A buffer is taken out when every worst path
through it, in all six sessions, keeps a slack of at least 0 ps once its own
delay and the delays of the buffers already taken out are subtracted. The
delay of a buffer is the arrival at its output less the arrival at its
input on that path. The other buffers get the first cause below that their
deciding path matches.

=============================== =============================================================
 cause                           deciding path
=============================== =============================================================
 stream input minimum delay      starts at ``s_axis_*`` or ``m_axis_tready``
 SRAM output hold                starts at an SRAM output
 SRAM input hold                 ends at an SRAM input pin
 scan shift                      ends at an SI pin (``scan_in`` ports included)
 other input minimum delay       starts at another input port
 clock skew                      register to register, capture clock later than launch
 short path                      all other paths
=============================== =============================================================

The capture clock is later when its late arrival less the launch clock's
early arrival, with the reconvergence credit, is above zero.

The margin rule was checked by taking the 1,769 margin buffers out of the
netlist in a session that was not saved, joining each buffer's output net to
its input net. The joined nets then have no parasitics, which makes their
arrivals early, so the check errs on the safe side for hold. Hold slack went
from +7.11 to +0.05 ps at FF, from +18.50 to +9.78 ps at SS and from +12.84
to +4.98 ps at TT, with no hold violation and no change in setup slack.

3. Results
==========

The totals are sign-off's per-instance figures of run 31: power on the
workload and TT leakage. The 2,936 buffers take 242.80 um2 (2.45% of the
cell area), 0.219 mW of the 90.41 mW workload power and 0.30 uW of the
1.389 mW TT leakage. Power and leakage rest on the typical-only SRAM models
of the activity run and are estimates.

3.1 By endpoint group and pin
-----------------------------

Most buffers delay the write-data pins of the population banks. The table
lists them by the endpoint of their deciding path.

================================== ======== ========== ========== ============
 group, pin                         buffers  area um2   power uW   leakage nW
================================== ======== ========== ========== ============
 population banks, SRAM wd_in       1,955    160.45     120.898    191.11
 stream port, D                     554      47.34      30.082     63.21
 index fetch, SRAM wd_in            165      14.04      12.067     20.07
 population banks, SRAM addr_in     99       8.39       30.197     8.87
 write-back packer, D               28       2.04       7.387      2.10
 collide lanes, D                   22       1.60       5.428      1.69
 collide lanes, SI                  17       1.39       1.187      2.37
 population banks, SRAM ce_in       13       1.09       5.147      1.15
 index fetch, SRAM addr_in          12       0.90       0.447      1.25
 population banks, SRAM we_in       11       0.86       3.593      1.33
 collide buffer, SI                 10       0.76       0.627      0.82
 step control, SI                   10       0.85       0.060      1.67
 write-back packer, SI              9        0.66       0.809      0.70
 moments, D                         8        0.61       0.347      0.75
 population banks, SI               7        0.60       0.175      1.06
 arbiter, SI                        5        0.39       0.048      0.76
 population banks, D                3        0.22       0.117      0.29
 moments, SI                        3        0.22       0.514      0.27
 stream port, SI                    2        0.15       0.011      0.20
 ring node, SI                      2        0.17       0.000      0.37
 index fetch, SRAM we_in            1        0.07       0.135      0.13
 all                                2,936    242.80     219.274    300.17
================================== ======== ========== ========== ============

No buffer delays an SE pin, a clock gate enable or an output port, since
``scan_en`` is held by case analysis in both modes and the output ports have
no hold buffer.

3.2 By cause
------------

The table gives one cause for each buffer.

=============================== ======== ========== ========== ============
 cause                           buffers  area um2   power uW   leakage nW
=============================== ======== ========== ========== ============
 stream input minimum delay      328      29.96      19.196     41.48
 other input minimum delay       0        0.00       0.000      0.00
 SRAM output hold                0        0.00       0.000      0.00
 SRAM input hold                 820      69.56      49.115     85.43
 scan shift                      19       1.74       0.114      3.55
 clock skew                      0        0.00       0.000      0.00
 short path                      0        0.00       0.000      0.00
 repair margin                   1,769    141.55     150.849    169.70
 all                             2,936    242.80     219.274    300.17
=============================== ======== ========== ========== ============

The table below splits the needed buffers by group. All 1,769 margin
buffers are in the second table, by the cause that their path would have.

=================== ============================ ========
 group               cause                        buffers
=================== ============================ ========
 population banks    SRAM input hold              763
 stream port         stream input minimum delay   328
 index fetch         SRAM input hold              57
 step control        scan shift                   7
 collide lanes       scan shift                   7
 population banks    scan shift                   2
 arbiter             scan shift                   1
 collide buffer      scan shift                   1
 ring node           scan shift                   1
=================== ============================ ========

=================== ============================ ======== ========== ==========
 group               path cause                   buffers  area um2   power uW
=================== ============================ ======== ========== ==========
 population banks    SRAM input hold              1,315    106.11     114.669
 stream port         stream input minimum delay   226      17.38      10.885
 index fetch         SRAM input hold              121      10.13      8.698
 write-back packer   clock skew                   28       2.04       7.387
 collide lanes       clock skew                   22       1.60       5.428
 collide lanes       scan shift                   10       0.73       1.131
 collide buffer      scan shift                   9        0.66       0.571
 write-back packer   scan shift                   9        0.66       0.809
 moments             clock skew                   8        0.61       0.347
 others              scan shift, clock skew       21       1.63       0.921
=================== ============================ ======== ========== ==========

The figures at FF without the buffers of each deciding path are given below
for the needed buffers (in ps). The skew is the capture clock's lateness
over the launch clock, and hold is the library's.

=============================== ======= =============== ========= ======== ======
 cause                           paths   mean deficit    worst     skew     hold
=============================== ======= =============== ========= ======== ======
 stream input minimum delay      194     23.6            32.4      --       5.9
 SRAM input hold                 515     19.1            48.1      36.4     50.0
 scan shift                      10      22.6            40.3      14.7     8.6
=============================== ======= =============== ========= ======== ======

3.3 Findings
------------

The SRAM inputs take 2,256 buffers, 77% of the total. The abstract macro
models give every input a hold time of 50 ps, as large as their setup time,
and the SRAM clock pins, which hang on the register tree, arrive 36 ps
after the registers that drive them. Either change alone would remove most
of the needed buffers (section 5). No deciding path starts at an SRAM
output, because the read delay of the models (218 ps typical) is far above
any hold need. Figures on these paths rest on the
abstract SRAM models and are estimates.

The stream port takes 554 buffers on the D pins of its input registers,
from ``s_axis_tdata`` (326 needed) and ``s_axis_tlast`` (2). The inputs have
a minimum delay of 0 ps from the mean clock arrival, while the port
registers sit up to 14.1 ps off that mean (at SS, run 31) and need 5.9 ps of
library hold and 8 ps of uncertainty.

The lane and write-back packer ends of run 31, section 4, show in the data
paths from ``g_lane[N].u_collide_lane.result`` to
``u_writeback_packer.in_pops`` (22 to 30 ps of capture lateness) and within
the lanes (7 to 22 ps). Every one of the 61 buffers on D pins with a later
capture clock is margin, so clock skew alone needs no buffer at sign-off's
figures. Of the 19 scan shift buffers, 16 are on the first link of a chain
from ``scan_in``, and 3 on links between flops.

Most of the excess comes from the repair's own estimates. The names in the
databases of each stage give where the buffers were placed:

=============================== ======== ========= ========
 stage                           buffers  needed    margin
=============================== ======== ========= ========
 clock tree, placement repair    2,613    1,142     1,471
 global route                    26       8         18
 routed repair                   297      17        280
=============================== ======== ========= ========

The routed repair started from +0.9 ps with four endpoints under its 2 ps
margin and added 297 buffers to reach +7.1 ps. A session that is not kept,
on the clock tree stage's database with that stage's placement estimate,
read a median slack of 35.9 ps at FF on the worst path through each of its
2,613 buffers, so that stage's repair already overshot by its own figures.

4. Release 1.2 against release 1.3
==================================

Release 1.2's closed layout, rebuilt for run 28, was traced at FF in both
modes with the layout tool's own extraction, since its sign-off SPEF was
not kept. That SPEF was written by ``extract_parasitics`` and ``write_spef``
in a session of its own, and the tables were read from the two sessions of
``flow/hold_trace.tcl``. Its figures are therefore the flow's, and its margin is judged
at FF alone. Release 1.3's figures are those of section 3 at FF alone,
which give the same 1,769 margin buffers.

The table compares the buffers by the endpoint of their deciding path.

=================================== ============= ============= ========
 group, pin                          release 1.2   release 1.3   change
=================================== ============= ============= ========
 population banks, SRAM wd_in        1,537         1,955         +418
 stream port, D                      443           554           +111
 index fetch, SRAM wd_in             98            165           +67
 population banks, SRAM addr_in      124           99            -25
 collide lanes, D and SI             46            39            -7
 others                              107           124           +17
 all                                 2,355         2,936         +581
=================================== ============= ============= ========

The same buffers by cause are given below.

=================================== ============= ============= ========
 cause                               release 1.2   release 1.3   change
=================================== ============= ============= ========
 stream input minimum delay          225           328           +103
 SRAM input hold                     637           820           +183
 scan shift                          20            19            -1
 clock skew                          2             0             -2
 repair margin                       1,471         1,769         +298
 all                                 2,355         2,936         +581
=================================== ============= ============= ========

The rise is mostly at the SRAM write-data pins. On the SRAM input paths
the mean capture latency rose from 180.8 to 191.1 ps and the capture clock's
lateness over the launch from 28.0 to 35.9 ps, with 741 clock tree cells
against 649. The stream port's rise (+111) is the one that run 30 put at
about 140.

5. Fixes at the source
======================

Each saving is an estimate. It was reached by moving the slack of the paths
that a fix reaches, in all six sessions, and running the margin rule of
section 2 again. The buffers that it then takes out beyond the 1,769 are the
saving, summed with sign-off's per-instance figures of run 31. Effects on
wires, slews and the repair's own choices are not modelled.

============================================= ======== ========== ========== ============
 fix                                           buffers  area um2   power uW   leakage nW
============================================= ======== ========== ========== ============
 hold repair to sign-off's figures, 0 ps kept  1,769    141.55     150.849    169.70
 hold repair to sign-off's figures, 2 ps kept  1,668    133.28     145.332    158.67
 hold repair to sign-off's figures, 5 ps kept  1,512    120.24     134.188    142.45
 stream inputs, minimum input delay 20 ps      156      14.23      8.965      19.83
 stream inputs, minimum input delay 40 ps      323      29.47      19.023     40.59
 SRAM inputs, macro hold time 20 ps            718      60.90      44.022     74.76
 SRAM inputs, SRAM clock with the launch       796      67.55      47.936     82.96
 scan links, no later capture clock            3        0.28       0.111      0.44
============================================= ======== ========== ========== ============

* Repair margin. The setting is already 2 ps, so a lower setting alone
  will not recover the excess. The hold repair should run once on the
  extracted routed design, one corner per session, and not in the clock
  tree stage on placement estimates. Keeping 2 ps at sign-off's figures
  saves an estimated 1,668 buffers, 133 um2 and 0.15 mW.
* Stream inputs. A minimum input delay agreed with the chip for the
  adjacent fabric, in place of 0 ps, would save an estimated 156 buffers at
  20 ps and 323 at 40 ps.
* SRAM inputs. The macro vendor's hold time would replace the models' 50 ps.
  At 20 ps an estimated 718 buffers go. Bringing the SRAM clock pins to the
  arrival of their write-data registers saves an estimated 796, but it takes
  time from the SRAM read paths into registers, which would need a setup
  check before such a change.
* Scan. Reordering the chains by clock arrival (specification, section 7)
  is already done, and an estimated 3 buffers would go with no later
  capture on any link. A minimum input delay on ``scan_in`` for the test
  wiring would serve the 16 buffers on the first links.
* Clock skew. The lane and write-back packer branches need no buffer at
  sign-off's figures, so balancing them saves nothing beyond the margin.

6. Not run or uncertain
=======================

* No sign-off check ran, and the layout was not changed. The check of
  section 2 took the margin buffers out of a session that was not saved.
  It was not routed or extracted again.
* The margin rule takes buffers out one at a time against each buffer's
  worst path. A path through several buffers that is not the worst through
  any of them is not checked. The check of section 2 covers this for the
  1,769 buffers as a whole.
* The sessions use the kit's register libraries as the flow does. Hold
  slack matches sign-off's at FF and SS, and TT reads +12.84 ps against
  sign-off's +12.83. Setup, which this run does not use, reads 248.3 ps at
  FF against sign-off's +251.0.
* Release 1.2 was timed with the layout tool's extraction, not sign-off's.
* The stage split of section 3.3 and the clock tree stage's slack come from
  sessions of their own and are not part of ``make hold-trace``.
* The savings of section 5 are estimates from slack alone, and the SRAM
  savings also rest on the abstract SRAM models.
* Power and leakage are sign-off's per-instance figures of run 31 on the
  workload, and rest on the typical-only SRAM models.
