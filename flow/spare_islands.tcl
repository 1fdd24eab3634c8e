# =============================================================================
# spare_islands.tcl : spare island places, written by spare_plan.py
# =============================================================================

# Written by flow/spare_plan.py from a first placement and the register slack
# of its placed design, with --islands 44 --bands 7 --control-pitch 20
# --control-registers 4 --tight-groups 12 --tight-control-slack 150.
# Do not edit; run the generator again.
set flow(spare_islands) {
    c00  control    30.758   19.932
    c01  control    44.010   10.525
    c02  control    61.335   14.314
    c03  control    98.830    2.938
    c04  control    41.423   30.346
    c05  control    70.975   25.332
    c06  control   101.004   21.775
    c07  control    41.644   54.063
    c08  control    77.887   45.250
    c09  control    99.759   40.696
    c10  control   140.855   45.685
    c11  control    39.231   95.371
    c12  control    15.154  118.442
    c13  control    41.250  113.799
    c14  control    32.389  124.964
    s00  general   213.180   32.515
    s01  general   204.279   33.039
    s02  general   191.242   35.079
    s03  general   177.384   35.461
    s04  general    61.086   41.145
    s05  general    89.191   58.189
    s06  general   110.026   56.197
    s07  general   124.307   55.705
    s08  general   149.479   58.025
    s09  general   161.645   55.630
    s10  general   175.192   52.331
    s11  general   188.874   51.616
    s12  general   204.918   50.996
    s13  general   218.990   53.902
    s14  general   224.659   72.522
    s15  general   211.517   75.506
    s16  general   196.485   76.102
    s17  general   184.554   73.717
    s18  general   172.310   73.330
    s19  general   159.495   73.320
    s20  general   147.228   72.556
    s21  general   130.282   73.349
    s22  general   118.193   73.950
    s23  general   105.165   74.318
    s24  general    93.174   73.190
    s25  general    77.444   75.339
    s26  general    66.203   90.265
    s27  general    79.481   94.047
    s28  general    96.577   94.821
    s29  general   108.605   92.080
    s30  general   124.542   92.072
    s31  general   150.748   93.302
    s32  general   164.809   94.298
    s33  general   176.944   94.042
    s34  general   188.381   94.847
    s35  general   201.332   94.473
    s36  general   218.274   93.562
    s37  general   226.422   93.718
    s38  general   211.552  112.225
    s39  general   200.113  114.859
    s40  general   184.712  114.671
    s41  general   171.667  114.092
    s42  general    72.992  115.153
    s43  general    65.308  128.337
    t00  tap       225.504   85.320
    t01  tap       165.564   78.030
    t02  tap       213.084  102.060
    t03  tap       225.342   71.280
    t04  tap       206.388   44.280
    t05  tap       197.100   70.200
    t06  tap       208.926   95.850
    t07  tap       215.622   36.450
    t08  tap       226.692   42.120
    t09  tap       179.388   52.110
    t10  tap       213.570  114.210
    t11  tap       190.026   89.100
    t12  tap        17.010  110.160
    t13  tap        42.228   12.150
    t14  tap        38.232   96.930
    t15  tap        38.016   98.010
    t16  tap        68.796   29.430
    t17  tap        40.500  104.760
    t18  tap        17.172  128.250
    t19  tap        65.394   27.000
    t20  tap        40.392   88.290
    t21  tap        38.016   48.870
    t22  tap        65.286   31.860
    k00  clock     101.744   43.553
}

# register group beside each tap buffer
set flow(spare_tap_groups) {
    t00  {g_lane[0].u_collide_lane.a_floor}
    t01  {u_force_constants.force_local}
    t02  {g_lane[1].u_collide_lane.base_hold}
    t03  {g_lane[0].u_collide_lane.square_ll}
    t04  {g_lane[2].u_collide_lane.uz_hold}
    t05  {g_lane[4].u_collide_lane.cu}
    t06  {g_lane[1].u_collide_lane.cu}
    t07  {g_lane[3].u_collide_lane.square_hl}
    t08  {g_lane[2].u_collide_lane.cu_square}
    t09  {g_lane[3].u_collide_lane.diff}
    t10  {g_lane[1].u_collide_lane.cu_square}
    t11  {g_lane[0].u_collide_lane.omega_local}
    t12  {u_stream_port.in_read_ptr}
    t13  {u_bank_arbiter.head}
    t14  {u_stream_port.in_entry0}
    t15  {u_stream_port.in_entry1}
    t16  {u_bank_arbiter.busy}
    t17  {u_stream_port.words_left}
    t18  {u_stream_port.out_count}
    t19  {u_bank_arbiter.pending}
    t20  {u_stream_port.word}
    t21  {u_bank_addr.self_base}
    t22  {u_stream_port.request_pop}
}
