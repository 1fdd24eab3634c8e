==========================================================
Run 20: release 1.1
==========================================================

.. ---------------------------------------------------------------------------
.. 20_release_1_1.rst : sign-off of release 1.1 against release 1.0
.. ---------------------------------------------------------------------------

1. Runs
=======

Release 1.1 is the RTL of run 18 (force constants shared by the lanes) with
the flow of run 19 (tree bound 30 ps, setup margin 15 ps) and one more flow
change. The first whole sign-off of that flow (commit 51c5edc) passed every
check but the static IR drop, which read 2.126% on VDD at a clock leaf
buffer beyond the last strap crossing of a short row beside the neighbor
macros:

.. code-block:: text

    FAIL  ir   drop/VDD  2.126 % (at most 2), 14.9 mV at clkbuf_leaf_10_clk (18.576, 110.97)

The row's rail beyond its last crossing hangs from one stack, and the clock
buffer is the largest static load of the block. After the tree, every tree
buffer outside the outer M9 crossings of its row piece is now moved back
between them (38 of 660 buffers, commit a596c5a). The drop fell to 1.99%,
still set by a clock leaf buffer (clkbuf_leaf_8_clk at 104.9, 109.4 um,
which lies between crossings).

Whole sign-off runs of both configurations with ``--record`` on that
layout (working tree of commit a596c5a, figures committed in b94022a) gave:

.. code-block:: text

    SIGNOFF PASS lbm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lbm_engine_vt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check_vt closed: SLVT 12.08%  RVT 66.38%      ECO: SLVT 3.37%  RVT 81.86%
    check-lane-cells: FAIL 21,381 against 19,588 (listed in signoff/pending)
    check-liberty (51c5edc views): setup off by up to 7.6 ps against 5 ps (listed, run 22)

The clean-clone release run is in section 5.

2. Release 1.0 against release 1.1
==================================

The table sets the closed layouts of both releases side by side, with the
ECO layouts where they differ. Power, leakage and IR drop rest on the
typical-only SRAM models and are estimates.

=============================================== ============= =============
 figure                                          1.0 (run 16)  1.1
=============================================== ============= =============
 collide-lane cells, unit build                  23,045        20,882
 shared force unit cells                         none          499
 lane flops                                      3,916         3,584
 synthesized cells (flat)                        56,883        55,862
 placed cells without taps                       62,390        60,992
 clock tree cells                                946           658
 hold buffers                                    2,253         2,183
 utilization, first placement                    53.45%        52.87%
 utilization, routed (sign-off)                  55.43%        54.63%
 wire length (mm)                                549           531
 power on the workload (mW)                      90.94         90.00
 sequential, combinational (mW)                  10.89, 7.01   10.35, 7.08
 clock, SRAM (mW)                                5.17, 67.86   4.69, 67.89
 TT leakage closed, ECO (mW)                     1.400, 1.348  1.402, 1.340
 setup func SS, TT, FF (ps)                      +26.2, +174.7, +31.1, +176.6,
                                                 +241.1        +239.9
 hold func FF (ps)                               +7.9          +6.8
 setup shift SS (ps)                             +396.9        +408.5
 setup func SS, ECO (ps)                         +20.1         +26.6
 clock skew, port offset (ps)                    41.8, 9.2     26.2, 11.7
 static IR drop VDD (%)                          1.54          1.99
 SLVT closed, RVT ECO (%)                        11.36, 81.45  12.08, 81.86
=============================================== ============= =============

3. Worst paths
==============

Closed layout, two paths each, from the sign-off reports of the record run:

.. code-block:: text

    ===== ====== ===== ========== ====== =========== ===================================== ===============================================
    mode  corner check slack (ps) levels launch (ps) start                                 end
    ===== ====== ===== ========== ====== =========== ===================================== ===============================================
    func  SS     setup +31.1      22     295         u_force_constants.force_local[5]      u_force_constants.force_face[24]
    func  SS     setup +32.3      28     290         g_lane[0].u_collide_lane.a_round      g_lane[0].u_collide_lane.product_high[25]
    func  SS     hold  +23.4      1      249         u_moments.node_pops[288]              u_moments.node_pops[209]
    func  SS     hold  +23.6      1      252         g_lane[4].u_collide_lane.phase[0]     g_lane[4].u_collide_lane.phase[3]
    func  TT     setup +176.6     14     0           m_axis_tready                         u_stream_port.out_count[2]
    func  TT     setup +179.5     10     0           m_axis_tready                         u_stream_port.g_out_entry[4].u_entry_gate.u_icg
    func  TT     hold  +14.0      1      189         u_moments.node_pops[288]              u_moments.node_pops[209]
    func  TT     hold  +14.3      1      183         g_lane[2].u_collide_lane.cu[10]       g_lane[2].u_collide_lane.cu[4]
    func  FF     setup +239.9     14     0           m_axis_tready                         u_stream_port.out_count[2]
    func  FF     setup +243.0     10     0           m_axis_tready                         u_stream_port.g_out_entry[4].u_entry_gate.u_icg
    func  FF     hold  +6.8       1      0           scan_in[7]                            u_ring_node.u_ring_frame.ring_out_data[1]
    func  FF     hold  +7.7       1      155         u_moments.node_pops[288]              u_moments.node_pops[209]
    shift SS     setup +408.5     6      0           u_ring_node.u_ring_regs.hold_nodes[4] u_step_control.walk_valid
    shift SS     setup +531.9     3      0           u_step_control.cur                    u_ring_node.u_ring_regs.u_cur_sync.stage1
    shift SS     hold  +23.4      1      249         u_moments.node_pops[288]              u_moments.node_pops[209]
    shift SS     hold  +23.6      1      252         g_lane[4].u_collide_lane.phase[0]     g_lane[4].u_collide_lane.phase[3]
    shift TT     setup +558.2     6      0           u_ring_node.u_ring_regs.hold_nodes[4] u_step_control.walk_valid
    shift TT     setup +633.6     3      0           u_step_control.cur                    u_ring_node.u_ring_regs.u_cur_sync.stage1
    shift TT     hold  +14.0      1      189         u_moments.node_pops[288]              u_moments.node_pops[209]
    shift TT     hold  +14.3      1      183         g_lane[2].u_collide_lane.cu[10]       g_lane[2].u_collide_lane.cu[4]
    shift FF     setup +639.9     6      0           u_ring_node.u_ring_regs.hold_nodes[4] u_step_control.walk_valid
    shift FF     setup +689.9     3      0           u_step_control.cur                    u_ring_node.u_ring_regs.u_cur_sync.stage1
    shift FF     hold  +6.8       1      0           scan_in[7]                            u_ring_node.u_ring_frame.ring_out_data[1]
    shift FF     hold  +7.7       1      155         u_moments.node_pops[288]              u_moments.node_pops[209]
    ===== ====== ===== ========== ====== =========== ===================================== ===============================================

ECO layout, one path each:

.. code-block:: text

    ===== ====== ===== ========== ====== =========== ===================================== ===============================================
    mode  corner check slack (ps) levels launch (ps) start                                 end
    ===== ====== ===== ========== ====== =========== ===================================== ===============================================
    func  SS     setup +26.6      21     288         u_moments.node_pops[157]              u_moments.rho[7]
    func  SS     hold  +23.3      1      249         u_moments.node_pops[288]              u_moments.node_pops[209]
    func  TT     setup +165.5     10     0           m_axis_tready                         u_stream_port.g_out_entry[3].u_entry_gate.u_icg
    func  TT     hold  +13.9      1      188         u_moments.node_pops[288]              u_moments.node_pops[209]
    func  FF     setup +235.0     10     0           m_axis_tready                         u_stream_port.g_out_entry[3].u_entry_gate.u_icg
    func  FF     hold  +6.8       1      0           scan_in[7]                            u_ring_node.u_ring_frame.ring_out_data[1]
    shift SS     setup +408.2     6      0           u_ring_node.u_ring_regs.hold_nodes[4] u_step_control.walk_valid
    shift SS     hold  +23.3      1      249         u_moments.node_pops[288]              u_moments.node_pops[209]
    shift TT     setup +558.0     6      0           u_ring_node.u_ring_regs.hold_nodes[4] u_step_control.walk_valid
    shift TT     hold  +13.9      1      188         u_moments.node_pops[288]              u_moments.node_pops[209]
    shift FF     setup +639.9     6      0           u_ring_node.u_ring_regs.hold_nodes[4] u_step_control.walk_valid
    shift FF     hold  +6.8       1      0           scan_in[7]                            u_ring_node.u_ring_frame.ring_out_data[1]
    ===== ====== ===== ========== ====== =========== ===================================== ===============================================

The worst setup path is now the static force product in the shared unit
(+31.1 ps), then the lane's weight sum. The closed layout gained 4.9 ps of
setup on release 1.0 and the ECO 6.5 ps. Hold at FF fell by 1.1 ps, to
+6.8 ps, on scan links between neighbours.

4. Not checked or not met
=========================

The lane cell goal and the Liberty setup tolerance are not met and stand on
the pending list. The TT leakage of the closed layout (1.402 mW) is above
that of the layout for which the ECO's goal was set (1.386 mW, comment of
the ECO configuration); the ECO reads 1.340 mW against its goal of 1.346 mW.
The release 1.1 layouts were judged for DRC on the default draw only.

5. Release run
==============

A ``make signoff THREADS=12 SIGNOFF_ARGS=--release`` from a clean clone of
commit b94022a, with the locked files beside it, rebuilt synthesis to GDS
and the Vt ECO and ran both sign-off configurations with the release bars,
which compare the figures with the record of section 1:

.. code-block:: text

    SIGNOFF PASS lbm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lbm_engine_vt: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock and record checks passed in both. The project's own checks of the
same run, in 50 minutes in all, gave:

.. code-block:: text

    sim-x: no unknown control output after reset
    chain 0: 1679 flops, 1697 bits compared, 0 wrong       (chains 1 to 7 alike, both netlists)
    check_vt closed: SLVT 12.08%      ECO: SLVT 3.37%, RVT 81.86%
    check_floorplan: all passed, utilization 52.87% at first placement (both layouts)
    check lef, gds, liberty, sdc-func, sdc-shift: pass
    check_liberty: SS 5 faults (worst setup +7.47 ps), TT 2 faults (+5.10 ps), FF pass (+3.45 ps)
    check-lane-cells: FAIL 21,381 against 19,588

The last two fail as in section 1 and stand on the pending list, which
``make signoff`` requires for them, so the make target ended without error.
