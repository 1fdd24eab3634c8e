==========================================================
Run 16: release 1.0 from a clean checkout
==========================================================

.. ---------------------------------------------------------------------------
.. 16_release.rst : release run of both configurations
.. ---------------------------------------------------------------------------

1. Run
======

A fresh clone of commit c93c267 with an empty build folder ran
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in one go, in 46 minutes:
synthesis to GDS, the routed hold repair, the Vt ECO, the whole sign-off of
the closed layout and of the ECO with the release bars, the project's own
checks on both layouts, and the hand-off views of the ECO database with
their check. The final DEF of the clean build equals that of the working
tree byte for byte. Nothing stood on the pending list.

.. code-block:: text

    SIGNOFF PASS lbm_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lbm_engine_vt: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    sim-x: no unknown control output after reset
    chain 0: 1716 flops, 1734 bits compared, 0 wrong      (chains 1 to 7 alike, both netlists)
    check_vt: build/eco/lbm_engine.def   SLVT 2424 3.89%   LVT 9147 14.66%   RVT 50819 81.45%
    check_floorplan: all passed                           (both layouts)
    check lef: pass   check gds: pass   check liberty: pass
    check sdc-func: pass   check sdc-shift: pass   check spef: pass

The lock check compares the locked files that stand beside the checkout.
The clone of this run had none beside it, so the lock was not checked in
this run (N/A). The working tree's runs 14 and 15, on the same locked
files, passed it.

2. Before and after the ECO
===========================

The TT figures come from the sign-off power check of each configuration,
the SS leakage from the ECO's own report (``build/eco/leakage.rpt``), whose
timer reads TT cell leakage within 10% of sign-off's. Power, leakage and the SRAM paths rest on the typical-only
SRAM models and are estimates.

=============================== ============ ============
 figure                          closed       ECO
=============================== ============ ============
 leakage at TT (mW)              1.400        1.348
 of which cells (mW)             0.111        0.059
 leakage at SS, flow report      2.013        1.711
 (mW)
 of which cells (mW)             0.724        0.422
 power on the workload (mW)      90.94        90.64
 SLVT cells (%)                  11.36        3.89
 LVT cells (%)                   19.95        14.66
 RVT cells (%)                   68.69        81.45
 setup slack func SS (ps)        +26.2        +20.1
 setup slack func TT (ps)        +174.7       +163.3
 hold slack func FF (ps)         +7.9         +8.5
 setup slack shift SS (ps)       +396.9       +396.9
 hold slack shift FF (ps)        +7.9         +8.5
 static IR drop (%)              1.54         1.54
 router violations, DRC          0, 0         0, 0
=============================== ============ ============

The ECO gave 10,944 cells a slower master and added, moved or removed none.
It left alone 1,164 clock tree cells, 43 untimed cells, 21 port registers
and 73 SRAM interface registers under their guard slack, and 10,270 cells
whose slack allowed no swap. Its setup floor of 20 ps on the flow's own
extraction sets the new worst setup slack.

3. Worst paths
==============

The tables list the worst setup and hold paths of each mode and corner from
the sign-off timing reports of this run, as ``flow/worst_paths.py`` prints
them. The levels count the cells from the launching register to the
endpoint, and the launch column gives the clock arrival at the launching
register (0 for a port). Every functional setup path at SS lies in the
collide lanes, about twenty cells deep after a clock insertion of about
270 ps. The worst shift-mode setup path is the ring-to-core crossing from
``hold_nodes[7]``, under its max-delay bound. The worst hold paths are scan
shift paths between neighbours in a chain.

Closed layout, two paths each:

.. code-block:: text

    ===== ====== ===== ========== ====== =========== ======================================= ===============================================
    mode  corner check slack (ps) levels launch (ps) start                                   end
    ===== ====== ===== ========== ====== =========== ======================================= ===============================================
    func  SS     setup +26.2      21     267         g_lane[2].u_collide_lane.cu[12]         g_lane[2].u_collide_lane.square_hh[19]
    func  SS     setup +27.4      21     272         g_lane[4].u_collide_lane.force_local[4] g_lane[4].u_collide_lane.force_edge[24]
    func  SS     hold  +22.5      1      227         g_lane[0].u_collide_lane.a_floor[11]    g_lane[0].u_collide_lane.eq_floor[25]
    func  SS     hold  +22.8      1      243         g_lane[4].u_collide_lane.a_floor[0]     g_lane[4].u_collide_lane.a_floor[20]
    func  TT     setup +174.7     12     0           m_axis_tready                           u_stream_port.out_count[2]
    func  TT     setup +175.7     12     0           m_axis_tready                           u_stream_port.out_count[1]
    func  TT     hold  +12.2      1      184         g_lane[4].u_collide_lane.a_floor[0]     g_lane[4].u_collide_lane.a_floor[20]
    func  TT     hold  +13.0      1      174         g_lane[0].u_collide_lane.omega_local[4] g_lane[0].u_collide_lane.omega_local[6]
    func  FF     setup +241.1     9      0           m_axis_tready                           u_stream_port.g_out_entry[1].u_entry_gate.u_icg
    func  FF     setup +242.6     12     0           m_axis_tready                           u_stream_port.out_count[2]
    func  FF     hold  +7.9       1      141         g_lane[0].u_collide_lane.omega_local[4] g_lane[0].u_collide_lane.omega_local[6]
    func  FF     hold  +8.2       1      143         u_moments.node_pops[160]                u_moments.node_pops[145]
    shift SS     setup +396.9     6      0           u_ring_node.u_ring_regs.hold_nodes[7]   u_step_control.walk_valid
    shift SS     setup +552.4     3      0           u_step_control.cur                      u_ring_node.u_ring_regs.u_cur_sync.stage1
    shift SS     hold  +22.5      1      227         g_lane[0].u_collide_lane.a_floor[11]    g_lane[0].u_collide_lane.eq_floor[25]
    shift SS     hold  +22.8      1      243         g_lane[4].u_collide_lane.a_floor[0]     g_lane[4].u_collide_lane.a_floor[20]
    shift TT     setup +550.0     6      0           u_ring_node.u_ring_regs.hold_nodes[7]   u_step_control.walk_valid
    shift TT     setup +648.7     3      0           u_step_control.cur                      u_ring_node.u_ring_regs.u_cur_sync.stage1
    shift TT     hold  +12.2      1      184         g_lane[4].u_collide_lane.a_floor[0]     g_lane[4].u_collide_lane.a_floor[20]
    shift TT     hold  +13.0      1      174         g_lane[0].u_collide_lane.omega_local[4] g_lane[0].u_collide_lane.omega_local[6]
    shift FF     setup +632.6     6      0           u_ring_node.u_ring_regs.hold_nodes[7]   u_step_control.walk_valid
    shift FF     setup +700.8     3      0           u_step_control.cur                      u_ring_node.u_ring_regs.u_cur_sync.stage1
    shift FF     hold  +7.9       1      141         g_lane[0].u_collide_lane.omega_local[4] g_lane[0].u_collide_lane.omega_local[6]
    shift FF     hold  +8.2       1      143         u_moments.node_pops[160]                u_moments.node_pops[145]
    ===== ====== ===== ========== ====== =========== ======================================= ===============================================

ECO layout, one path each:

.. code-block:: text

    ===== ====== ===== ========== ====== =========== ======================================= =======================================
    mode  corner check slack (ps) levels launch (ps) start                                   end
    ===== ====== ===== ========== ====== =========== ======================================= =======================================
    func  SS     setup +20.1      20     269         g_lane[1].u_collide_lane.square_hh[7]   g_lane[1].u_collide_lane.cu_square[40]
    func  SS     hold  +23.6      1      239         u_moments.node_pops[160]                u_moments.node_pops[145]
    func  TT     setup +163.3     12     0           m_axis_tready                           u_stream_port.s_axis_tready
    func  TT     hold  +13.4      1      174         g_lane[0].u_collide_lane.omega_local[4] g_lane[0].u_collide_lane.omega_local[6]
    func  FF     setup +235.4     12     0           m_axis_tready                           u_stream_port.s_axis_tready
    func  FF     hold  +8.5       1      151         g_lane[3].u_collide_lane.a_floor[1]     g_lane[3].u_collide_lane.a_floor[0]
    shift SS     setup +396.9     6      0           u_ring_node.u_ring_regs.hold_nodes[7]   u_step_control.walk_valid
    shift SS     hold  +23.6      1      239         u_moments.node_pops[160]                u_moments.node_pops[145]
    shift TT     setup +550.0     6      0           u_ring_node.u_ring_regs.hold_nodes[7]   u_step_control.walk_valid
    shift TT     hold  +13.4      1      174         g_lane[0].u_collide_lane.omega_local[4] g_lane[0].u_collide_lane.omega_local[6]
    shift FF     setup +632.6     6      0           u_ring_node.u_ring_regs.hold_nodes[7]   u_step_control.walk_valid
    shift FF     hold  +8.5       1      151         g_lane[3].u_collide_lane.a_floor[1]     g_lane[3].u_collide_lane.a_floor[0]
    ===== ====== ===== ========== ====== =========== ======================================= =======================================

4. Not checked
==============

The two mutant survivors of the verification record remain. The Liberty
views were checked for ports and arcs, not compared with sign-off timing,
and the abstract was not placed in a chip.
