# =============================================================================
# spare_islands.tcl : spare island places, written by spare_plan.py
# =============================================================================

# Written by flow/spare_plan.py from a first placement and the register slack
# of its placed design, with --islands 44 --bands 7 --control-pitch 20
# --control-registers 4 --tight-groups 12 --tight-control-slack 150.
# Do not edit; run the generator again.
set flow(spare_islands) {
    c00  control    22.112   19.590
    c01  control    33.194    9.002
    c02  control    54.084   12.364
    c03  control   100.964    2.160
    c04  control   143.557   14.754
    c05  control    35.650   27.156
    c06  control    97.990   30.971
    c07  control    41.357   51.156
    c08  control    70.737   43.250
    c09  control   143.526   45.119
    c10  control    17.531   79.573
    c11  control    12.860   99.473
    c12  control    41.135   92.857
    c13  control    14.746  118.783
    c14  control    42.794  111.785
    c15  control    34.240  123.512
    s00  general    77.341   19.411
    s01  general   213.884   29.226
    s02  general   205.617   31.949
    s03  general   189.628   32.844
    s04  general   174.537   34.604
    s05  general    65.959   27.625
    s06  general    47.520   39.336
    s07  general    89.229   54.544
    s08  general   101.840   53.995
    s09  general   116.192   54.942
    s10  general   133.078   57.975
    s11  general   157.289   57.063
    s12  general   173.267   54.391
    s13  general   187.316   52.021
    s14  general   204.870   51.459
    s15  general   217.621   51.678
    s16  general   224.064   69.150
    s17  general   211.702   74.573
    s18  general   196.665   76.158
    s19  general   182.661   75.161
    s20  general   168.691   75.440
    s21  general   154.196   71.789
    s22  general   141.506   72.276
    s23  general   125.100   73.364
    s24  general   112.139   73.223
    s25  general   100.295   72.602
    s26  general    87.390   73.812
    s27  general    72.968   73.496
    s28  general    69.708   93.061
    s29  general    86.212   94.644
    s30  general   101.924   93.722
    s31  general   115.044   92.070
    s32  general   140.078   91.548
    s33  general   154.263   92.469
    s34  general   168.020   94.051
    s35  general   179.685   94.813
    s36  general   199.148   90.315
    s37  general   213.894   96.412
    s38  general   215.380  107.335
    s39  general   201.391  115.953
    s40  general   186.391  114.128
    s41  general   171.670  112.394
    s42  general    70.205  115.298
    s43  general    74.633  131.351
    t00  tap       222.372   56.700
    t01  tap       186.570   67.500
    t02  tap       187.704   99.360
    t03  tap       224.424   95.580
    t04  tap       215.406   38.340
    t05  tap       207.684   96.120
    t06  tap       173.502  103.680
    t07  tap       214.434   89.910
    t08  tap        40.608   36.990
    t09  tap       206.982   96.390
    t10  tap       145.854   42.120
    t11  tap       169.128   43.470
    t12  tap        38.448   36.990
    t13  tap        16.578  105.300
    t14  tap        17.118  103.410
    t15  tap        17.172  103.140
    t16  tap        56.862   10.800
    t17  tap        30.672   17.010
    t18  tap        20.952  117.450
    t19  tap        17.172  124.470
    t20  tap        59.454   23.760
    t21  tap        19.386   16.740
    t22  tap        24.408  117.180
    t23  tap        17.874  126.630
    t24  tap        64.692   42.120
    t25  tap        17.604   94.500
    t26  tap        12.798  112.860
    t27  tap        76.032   36.720
    k00  clock     144.994   40.979
}

# register group beside each tap buffer
set flow(spare_tap_groups) {
    t00  {g_lane[1].u_collide_lane.cu}
    t01  {g_lane[1].u_collide_lane.diff}
    t02  {g_lane[2].u_collide_lane.omega_local}
    t03  {g_lane[2].u_collide_lane.cu_square}
    t04  {g_lane[0].u_collide_lane.cu}
    t05  {g_lane[2].u_collide_lane.a_round}
    t06  {g_lane[3].u_collide_lane.omega_local}
    t07  {g_lane[2].u_collide_lane.cu}
    t08  {u_index_fetch.index_fields}
    t09  {g_lane[2].u_collide_lane.a_floor}
    t10  {u_momentum_acc.momentum}
    t11  {g_lane[0].u_collide_lane.diff}
    t12  {u_bank_addr.self_base}
    t13  {u_stream_port.in_read_ptr}
    t14  {u_stream_port.in_entry0}
    t15  {u_stream_port.in_entry1}
    t16  {u_bank_arbiter.any_read}
    t17  {u_bank_arbiter.head}
    t18  {u_stream_port.words_left}
    t19  {u_stream_port.out_count}
    t20  {u_bank_arbiter.busy}
    t21  {u_bank_arbiter.pending}
    t22  {u_stream_port.word}
    t23  {u_stream_port.return_valid}
    t24  {u_stream_port.request_pop}
    t25  {u_stream_port.state}
    t26  {u_stream_port.out_read_ptr}
    t27  {u_ring_node.u_request_sync.stage2}
}
