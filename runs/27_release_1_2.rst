==========================================================
Run 27: release 1.2
==========================================================

.. ---------------------------------------------------------------------------
.. 27_release_1_2.rst : sign-off of release 1.2 against release 1.1
.. ---------------------------------------------------------------------------

1. Runs
=======

Release 1.2 is the RTL, model and testbench of release 1.1 (no file under
``rtl/``, ``model/``, ``tb/`` or ``tests/`` changed since 6c0c526) with the
spare-cell islands and the M2 rails of run 25. Whole sign-off runs of both
configurations with ``--record`` on the working tree of commit 7911025 and
its floorplan-check fix (figures committed in e70c337) gave:

.. code-block:: text

    SIGNOFF PASS lbm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lbm_engine_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  goals        11 of 11 items passed       (closed, ir_drop_pct 0.85 of at most 1.8)
    PASS  goals        8 of 8 items passed         (ECO, leakage 1.340 of at most 1.346 mW)
    check_vt closed: SLVT 15.92%      ECO: SLVT 3.14%, RVT 83.38%
    check_floorplan: all passed, utilization 53.31% at first placement, 112 spare flops with a tied clock
    check_liberty: SS 4 faults (worst setup +7.80 ps), TT 3 faults (+5.26 ps), FF pass (+3.21 ps)

The clean-clone release run is in section 5.

2. Release 1.1 against release 1.2
==================================

The table sets the closed layouts of both releases side by side, with the
ECO layouts where they differ. Power, leakage and IR drop rest on the
typical-only SRAM models and are estimates.

=============================================== ============= =============
 figure                                          1.1 (run 20)  1.2
=============================================== ============= =============
 synthesized cells (flat)                        55,862        55,862
 placed cells without taps                       60,992        62,185
 spare cells, tie cells                          none          1,176, 112
 spare cell area (um2)                           none          147.8
 clock tree cells                                658           649
 hold buffers                                    2,183         2,355
 utilization, first placement                    52.87%        53.31%
 utilization, routed (sign-off)                  54.63%        55.33%
 wire length (mm)                                531           535
 power on the workload closed, ECO (mW)          90.00, 89.66  90.69, 90.14
 sequential, combinational (mW)                  10.35, 7.08   10.78, 7.31
 clock, SRAM (mW)                                4.69, 67.89   4.70, 67.91
 TT leakage closed, ECO (mW)                     1.402, 1.340  1.436, 1.340
 spare leakage TT, SS (uW)                       none          0.1, 1.5
 setup func SS closed, ECO (ps)                  +31.1, +26.6  +47.2, +35.4
 hold func FF closed, ECO (ps)                   +6.8, +6.8    +6.7, +7.8
 setup shift SS (ps)                             +408.5        +459.6
 clock skew, port offset (ps)                    26.2, 11.7    32.2, 16.3
 static IR drop VDD, VSS (%)                     1.99, 0.92    0.85, 0.54
 SLVT closed, RVT ECO (%)                        12.08, 81.86  15.92, 83.38
 Liberty setup, worst view minus block (ps)      +7.47         +7.80
=============================================== ============= =============

The clock skew rose by 6 ps and the port offset by 4.6 ps, both within
their limits (the port offset limit is 30 ps), with the tree built around
the locked spares. Hold at FF is on one-level paths within the lanes and
the moments unit.

3. Worst paths
==============

Closed layout, two paths each, from the sign-off reports of the record run:

.. code-block:: text

    ===== ====== ===== ========== ====== =========== ======================================== ==============================================
    mode  corner check slack (ps) levels launch (ps) start                                    end
    ===== ====== ===== ========== ====== =========== ======================================== ==============================================
    func  SS     setup +47.2      25     274         g_lane[4].u_collide_lane.a_round         g_lane[4].u_collide_lane.product_low[33]
    func  SS     setup +48.9      21     281         g_lane[0].u_collide_lane.omega_local[3]  g_lane[0].u_collide_lane.omega_product_low[22]
    func  SS     hold  +22.0      1      236         g_lane[3].u_collide_lane.omega_local[12] g_lane[2].u_collide_lane.phase[12]
    func  SS     hold  +22.2      1      242         u_moments.node_pops[187]                 u_moments.node_pops[43]
    func  TT     setup +174.7     12     0           m_axis_tready                            u_stream_port.out_count[1]
    func  TT     setup +183.7     8      0           m_axis_tready                            u_stream_port.u_request_gate.u_icg
    func  TT     hold  +13.5      1      181         g_lane[0].u_collide_lane.omega_local[12] g_lane[0].u_collide_lane.omega_local[11]
    func  TT     hold  +13.7      1      176         g_lane[3].u_collide_lane.a_floor[6]      g_lane[3].u_collide_lane.a_floor[4]
    func  FF     setup +232.9     12     0           m_axis_tready                            u_stream_port.out_count[1]
    func  FF     setup +243.4     12     0           m_axis_tready                            u_stream_port.out_count[2]
    func  FF     hold  +6.7       1      144         g_lane[3].u_collide_lane.a_floor[6]      g_lane[3].u_collide_lane.a_floor[4]
    func  FF     hold  +7.6       1      148         u_moments.node_pops[221]                 u_moments.node_pops[85]
    shift SS     setup +459.6     6      0           u_ring_node.u_ring_regs.hold_nodes[7]    u_step_control.walk_valid
    shift SS     setup +519.6     3      0           u_ring_node.u_ring_regs.hold_force[12]   u_step_control.cfg_force[12]
    shift SS     hold  +22.0      1      236         g_lane[3].u_collide_lane.omega_local[12] g_lane[2].u_collide_lane.phase[12]
    shift SS     hold  +22.2      1      242         u_moments.node_pops[187]                 u_moments.node_pops[43]
    shift TT     setup +590.4     6      0           u_ring_node.u_ring_regs.hold_nodes[7]    u_step_control.walk_valid
    shift TT     setup +632.6     3      0           u_step_control.cur                       u_ring_node.u_ring_regs.u_cur_sync.stage1
    shift TT     hold  +13.5      1      181         g_lane[0].u_collide_lane.omega_local[12] g_lane[0].u_collide_lane.omega_local[11]
    shift TT     hold  +13.7      1      176         g_lane[3].u_collide_lane.a_floor[6]      g_lane[3].u_collide_lane.a_floor[4]
    shift FF     setup +660.2     6      0           u_ring_node.u_ring_regs.hold_nodes[7]    u_step_control.walk_valid
    shift FF     setup +689.0     3      0           u_step_control.cur                       u_ring_node.u_ring_regs.u_cur_sync.stage1
    shift FF     hold  +6.7       1      144         g_lane[3].u_collide_lane.a_floor[6]      g_lane[3].u_collide_lane.a_floor[4]
    shift FF     hold  +7.6       1      148         u_moments.node_pops[221]                 u_moments.node_pops[85]
    ===== ====== ===== ========== ====== =========== ======================================== ==============================================

ECO layout, one path each:

.. code-block:: text

    ===== ====== ===== ========== ====== =========== ===================================== ===================================
    mode  corner check slack (ps) levels launch (ps) start                                 end
    ===== ====== ===== ========== ====== =========== ===================================== ===================================
    func  SS     setup +35.4      9      280         u_stream_port.request_high            g_bank[2].u_pop_bank.sram_wdata[30]
    func  SS     hold  +22.6      1      238         u_force_constants.force_local[5]      u_force_constants.force_face[4]
    func  TT     setup +167.8     12     0           m_axis_tready                         u_stream_port.out_count[1]
    func  TT     hold  +14.6      1      179         u_force_constants.force_local[5]      u_force_constants.force_face[4]
    func  FF     setup +229.7     12     0           m_axis_tready                         u_stream_port.out_count[1]
    func  FF     hold  +7.8       1      146         g_lane[4].u_collide_lane.a_floor[2]   g_lane[4].u_collide_lane.a_floor[1]
    shift SS     setup +459.4     6      0           u_ring_node.u_ring_regs.hold_nodes[7] u_step_control.walk_valid
    shift SS     hold  +22.6      1      238         u_force_constants.force_local[5]      u_force_constants.force_face[4]
    shift TT     setup +590.3     6      0           u_ring_node.u_ring_regs.hold_nodes[7] u_step_control.walk_valid
    shift TT     hold  +14.6      1      179         u_force_constants.force_local[5]      u_force_constants.force_face[4]
    shift FF     setup +660.2     6      0           u_ring_node.u_ring_regs.hold_nodes[7] u_step_control.walk_valid
    shift FF     hold  +7.8       1      146         g_lane[4].u_collide_lane.a_floor[2]   g_lane[4].u_collide_lane.a_floor[1]
    ===== ====== ===== ========== ====== =========== ===================================== ===================================

4. Not checked or not met
=========================

The lane cell goal and the Liberty setup tolerance are not met and stand on
the pending list, the second as a fault of the model writer. No metal-only
fix has been made with the spares, so their reach rests on the plan. The
power rise against release 1.1 was not split between the sizing and the
threshold swaps of the repair after global routing (run 25).

5. Release run
==============

A ``make signoff THREADS=10 SIGNOFF_ARGS=--release`` from a clean clone of
commit e70c337, with the locked files beside it, rebuilt synthesis to GDS
and the Vt ECO in 68 minutes and ran both sign-off configurations with the
release bars, which compare the figures with the record of section 1:

.. code-block:: text

    SIGNOFF PASS lbm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lbm_engine_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock, goals and record checks passed in both. The rebuilt closed and ECO
DEFs are byte for byte those of the record runs. The project's own checks
of the same run gave:

.. code-block:: text

    sim-x: no unknown control output after reset
    chain 0: 1679 flops, 1697 bits compared, 0 wrong       (chains 1 to 7 alike, both netlists)
    check_vt closed: SLVT 15.92%      ECO: SLVT 3.14%, RVT 83.38%
    check_floorplan: all passed, utilization 53.31% at first placement,
                     112 spare flops with a tied clock (both layouts)
    check lef, gds, liberty, sdc-func, sdc-shift, spef: pass
    check_liberty: SS 4 faults (worst setup +7.80 ps), TT 3 faults (+5.26 ps), FF pass (+3.21 ps)
    check-lane-cells: FAIL 21,381 against 19,588

The last two fail as in section 1 and stand on the pending list, which
``make signoff`` requires for them, so the make target ended without error.
