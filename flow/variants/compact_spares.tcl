# =============================================================================
# compact_spares.tcl : spare island places, written by spare_plan.py
# =============================================================================

# Written by flow/spare_plan.py from a first placement and the register slack
# of its placed design, with --islands 44 --bands 7 --control-pitch 20
# --control-registers 4 --tight-groups 12 --tight-control-slack 150.
# Do not edit; run the generator again.
set flow(spare_islands) {
    c00  control    12.791   17.605
    c01  control    31.829    7.019
    c02  control    48.829   12.520
    c03  control    76.611    2.447
    c04  control   103.379   10.299
    c05  control   142.976    4.528
    c06  control     8.301   33.753
    c07  control    39.556   23.347
    c08  control    61.210   21.006
    c09  control    71.586   31.185
    c10  control    99.972   26.930
    c11  control   141.095   24.416
    c12  control   119.599   46.781
    c13  control   140.873   45.002
    c14  control     8.325   90.394
    c15  control    37.883   91.827
    c16  control    11.612  114.844
    s00  general   169.917   11.923
    s01  general   185.075   11.758
    s02  general   198.578   16.926
    s03  general   205.644   29.971
    s04  general   192.020   30.595
    s05  general   179.568   30.628
    s06  general   101.373   37.178
    s07  general    66.288   50.204
    s08  general    82.138   52.734
    s09  general   100.132   52.061
    s10  general   141.129   56.477
    s11  general   164.494   50.591
    s12  general   181.966   46.430
    s13  general   201.068   49.523
    s14  general   207.933   70.136
    s15  general   191.547   68.687
    s16  general   177.534   68.192
    s17  general   164.637   69.239
    s18  general   151.114   65.855
    s19  general   134.124   66.564
    s20  general   118.345   68.016
    s21  general   103.306   68.069
    s22  general    92.047   69.340
    s23  general    80.160   68.706
    s24  general    66.692   68.380
    s25  general    68.647   81.000
    s26  general    85.017   85.151
    s27  general   102.584   85.150
    s28  general   123.955   83.763
    s29  general   150.853   85.479
    s30  general   167.724   86.389
    s31  general   181.273   86.939
    s32  general   195.765   85.849
    s33  general   209.070   86.078
    s34  general   203.339  102.693
    s35  general   188.397  106.348
    s36  general   174.702  104.820
    s37  general   103.596  105.470
    s38  general    66.415  110.162
    s39  general    38.120  113.408
    s40  general    51.895  124.934
    s41  general    67.566  124.921
    s42  general   143.938  125.549
    s43  general   182.461  122.446
    t00  tap       205.956   68.310
    t01  tap       167.832   43.470
    t02  tap       192.942   24.030
    t03  tap       183.114   50.490
    t04  tap       194.724    8.100
    t05  tap       157.572   76.140
    t06  tap       185.220  105.300
    t07  tap       155.736   79.110
    t08  tap       192.294   30.510
    t09  tap       165.564   52.110
    t10  tap       167.778  126.900
    t11  tap       179.064  115.830
    t12  tap        10.800   79.920
    t13  tap        43.416   23.760
    t14  tap        31.860    7.020
    t15  tap        14.310   89.100
    t16  tap        12.744   83.970
    t17  tap        12.906   81.810
    t18  tap         2.970   99.630
    t19  tap        10.422   16.470
    t20  tap        38.556   90.450
    t21  tap         4.320  119.610
    t22  tap        16.956   90.990
    t23  tap         2.916  121.770
    k00  clock     110.107   45.438
}

# register group beside each tap buffer
set flow(spare_tap_groups) {
    t00  {g_lane[2].u_collide_lane.cu}
    t01  {g_lane[0].u_collide_lane.diff}
    t02  {g_lane[0].u_collide_lane.cu}
    t03  {u_moments.uz}
    t04  {g_lane[0].u_collide_lane.a_floor}
    t05  {g_lane[3].u_collide_lane.force_term}
    t06  {g_lane[4].u_collide_lane.cu}
    t07  {g_lane[3].u_collide_lane.pop_8}
    t08  {g_lane[0].u_collide_lane.phase}
    t09  {g_lane[0].u_collide_lane.omega_local}
    t10  {g_lane[4].u_collide_lane.pop_8}
    t11  {g_lane[4].u_collide_lane.cu_square}
    t12  {u_stream_port.in_read_ptr}
    t13  {u_bank_arbiter.busy}
    t14  {u_bank_arbiter.head}
    t15  {u_stream_port.words_left}
    t16  {u_stream_port.in_entry0}
    t17  {u_stream_port.in_entry1}
    t18  {u_stream_port.out_read_ptr}
    t19  {u_bank_arbiter.pending}
    t20  {u_stream_port.request_word_high}
    t21  {u_stream_port.return_valid}
    t22  {u_stream_port.word}
    t23  {u_stream_port.out_count}
}
