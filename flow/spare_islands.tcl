# =============================================================================
# spare_islands.tcl : spare island places, written by spare_plan.py
# =============================================================================

# Written by flow/spare_plan.py from a first placement and the register slack
# of its placed design, with --islands 44 --bands 7 --control-pitch 20
# --control-registers 4 --tight-groups 12 --tight-control-slack 150.
# Do not edit; run the generator again.
set flow(spare_islands) {
    c00  control    29.472   16.895
    c01  control    45.084    7.960
    c02  control    61.312   15.846
    c03  control   144.186   17.205
    c04  control    17.345   25.218
    c05  control    39.476   28.437
    c06  control    73.141   28.364
    c07  control    43.280   51.773
    c08  control    69.044   45.106
    c09  control   143.285   45.957
    c10  control    37.861   77.948
    c11  control    40.443   96.767
    c12  control    16.028  118.603
    c13  control    42.615  115.008
    c14  control    31.547  124.684
    s00  general   202.399   21.081
    s01  general   208.593   32.978
    s02  general   197.319   31.156
    s03  general   184.474   34.952
    s04  general   144.231   34.652
    s05  general    68.601   55.556
    s06  general    90.698   54.558
    s07  general   103.901   54.106
    s08  general   116.524   54.690
    s09  general   137.873   58.881
    s10  general   158.655   56.951
    s11  general   172.894   53.439
    s12  general   186.263   50.954
    s13  general   201.241   50.650
    s14  general   216.831   53.334
    s15  general   225.770   64.284
    s16  general   216.384   74.179
    s17  general   202.439   72.151
    s18  general   184.386   74.369
    s19  general   171.388   75.264
    s20  general   157.041   71.876
    s21  general   142.820   71.731
    s22  general   128.303   73.790
    s23  general   113.523   74.186
    s24  general   103.872   73.990
    s25  general    91.812   73.323
    s26  general    77.382   73.850
    s27  general    66.666   91.721
    s28  general    80.612   93.914
    s29  general    98.410   95.204
    s30  general   111.381   92.071
    s31  general   131.502   91.251
    s32  general   155.313   93.955
    s33  general   168.487   93.017
    s34  general   181.383   94.951
    s35  general   192.934   95.013
    s36  general   207.858   93.901
    s37  general   219.190   94.761
    s38  general   215.344  110.957
    s39  general   197.389  114.235
    s40  general   184.453  114.611
    s41  general   172.136  112.839
    s42  general    73.552  114.121
    s43  general    67.312  128.358
    t00  tap       181.440   29.700
    t01  tap       213.030   28.350
    t02  tap       161.460   95.310
    t03  tap       196.344   97.470
    t04  tap       171.558   46.440
    t05  tap       189.594   84.780
    t06  tap       159.840   78.570
    t07  tap       184.626   75.060
    t08  tap       223.020  108.270
    t09  tap       211.518   26.460
    t10  tap       203.094   92.610
    t11  tap       194.238  117.180
    t12  tap        36.504    2.970
    t13  tap        39.852   30.240
    t14  tap        38.016   99.090
    t15  tap        38.124   92.610
    t16  tap        38.070   92.340
    t17  tap        40.932  101.250
    t18  tap        26.082   27.810
    t19  tap        24.138   23.760
    t20  tap        61.506   26.730
    k00  clock     145.116   44.666
}

# register group beside each tap buffer
set flow(spare_tap_groups) {
    t00  {u_moments.square_ll}
    t01  {g_lane[0].u_collide_lane.a_round}
    t02  {g_lane[4].u_collide_lane.omega_product_high}
    t03  {g_lane[4].u_collide_lane.cu}
    t04  {g_lane[0].u_collide_lane.omega_local}
    t05  {g_lane[2].u_collide_lane.omega_local}
    t06  {u_force_constants.force_local}
    t07  {g_lane[1].u_collide_lane.omega_product_high}
    t08  {g_lane[3].u_collide_lane.a_floor}
    t09  {g_lane[0].u_collide_lane.a_floor}
    t10  {g_lane[2].u_collide_lane.eq_floor}
    t11  {g_lane[4].u_collide_lane.eq_floor}
    t12  {u_bank_arbiter.head}
    t13  {u_bank_addr.self_base}
    t14  {u_stream_port.in_read_ptr}
    t15  {u_stream_port.in_entry1}
    t16  {u_stream_port.in_entry0}
    t17  {u_stream_port.words_left}
    t18  {u_bank_arbiter.any_read}
    t19  {u_bank_arbiter.pending}
    t20  {u_bank_arbiter.busy}
}
