==========================================================
Run 06: first whole sign-off of the routed block
==========================================================

.. ---------------------------------------------------------------------------
.. 06_signoff_first.rst : sign-off of the layout of run 05
.. ---------------------------------------------------------------------------

1. Run
======

``signoff run signoff/lbm_engine.toml -j 8`` took 18 minutes on the layout of
run 05. Timing, clocks, routing, DRC, LVS, power, the bench, gate simulation,
coverage and mutants passed. Five checks failed, listed below with the lines
of the report.

.. code-block:: text

    FAIL  crossings  fail unlisted/func: 113 crossings with no [[crossing]] entry
    FAIL  electrical fail slew/func/SS: 89 pins over; worst g_lane[2].u_collide_lane.
                       g_stage_gate[5].u_clock_gate.u_icg/SE 0.3718 ns (at most 0.32)
                     fail port_buffers: 4 ports meet logic with no buffer or pad between:
                       m_axis_tready, s_axis_tlast, s_axis_tvalid, scan_out[4]
    FAIL  ir         fail drop/VDD: 2.1234 % (at most 2), 14.9 mV at
                       clkbuf_g_bank1_u_pop_bank_u_sram14541 (105.03, 146.61)
    FAIL  rtl        fail registers: 42 of 12310 registers' next states differ from the RTL:
                       u_ring_node.u_ring_regs.status_done, ...hold_force[10] and 37 more
    ERROR record     runs/signoff.csv has no row for lbm_engine

2. Diagnosis and fixes
======================

The crossings had no entries yet. The start request and the four signals back
to the ring domain are listed as synchronizers, the configuration hold and
the MOMENTUM and STEP_CYCLES result copies as qualified by the synchronized
request and acknowledge, and both reset pins as resets.

The repair after the tree and at global route left ``scan_en`` out, because
case analysis holds it, so its buffer tree was never repaired after placement.
Both repairs now buffer case-analysis ports too. The same repairs had taken
out the buffers between three stream inputs and their logic, and chain 4,
being of even length, ends on a net that also feeds logic. After the tree,
every port that meets logic directly now gets a buffer of its own, kept by
dont_touch.

The worst drop lay in the two short rows at the closed end of the pin channel
between banks 0 and 1, where the leaf buffers of both SRAM clocks stood, 39 of
the 46 uW drawn there. Such a row piece reaches M9 through one single-cut
stack of about 100 ohm. The SRAM clock buffers now stand at the channel mouth,
in full rows.

The RTL of the ring registers had changed after this layout was synthesized,
so the netlist was older than the RTL. The block is synthesized again.

3. Figures
==========

The table gives the main figures of this run.

=============================== ============
 figure                          value
=============================== ============
 setup slack, func, SS (ps)      +16.3
 hold slack, func, FF (ps)       +6.1
 clock skew (ps)                 34.1
 port register offset (ps)       8.6
 clock pin slew at TT (ps)       29.8
 router violations               0
 DRC markers beyond stock        0
 power (mW)                      91.7
 static IR drop VDD (%)          2.12
 placed cells                    64,229
 utilization (%)                 55.7
=============================== ============

Power and drop rest on the SRAMs' typical-only views and the 3 mW and 5 mW
macro figures, so they are estimates.
