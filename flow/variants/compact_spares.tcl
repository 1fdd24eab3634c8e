# =============================================================================
# compact_spares.tcl : spare island places, written by spare_plan.py
# =============================================================================

# Written by flow/spare_plan.py from a first placement and the register slack
# of its placed design, with --islands 44 --bands 7 --control-pitch 20
# --control-registers 4 --tight-groups 12 --tight-control-slack 150.
# Do not edit; run the generator again.
set flow(spare_islands) {
    c00  control    19.955    8.140
    c01  control    38.326    4.882
    c02  control    49.742   13.947
    c03  control    10.909   20.271
    c04  control    40.248   27.241
    c05  control    59.594   24.870
    c06  control    44.151   69.171
    c07  control     8.424   96.175
    c08  control    37.982   84.252
    c09  control   110.067   88.599
    c10  control   125.140   83.384
    c11  control    11.200  115.134
    c12  control    30.970  112.139
    c13  control   100.584  115.344
    s00  general   101.709   16.387
    s01  general   182.262   11.342
    s02  general   196.346   15.400
    s03  general   204.622   30.885
    s04  general   191.290   29.782
    s05  general   177.017   30.639
    s06  general   141.654   31.891
    s07  general    69.657   32.654
    s08  general    39.034   42.156
    s09  general    73.111   49.730
    s10  general    90.868   51.608
    s11  general   104.431   50.932
    s12  general   127.469   51.610
    s13  general   141.900   50.184
    s14  general   156.055   51.427
    s15  general   174.902   48.307
    s16  general   188.603   48.281
    s17  general   205.361   48.127
    s18  general   210.980   62.665
    s19  general   193.687   70.685
    s20  general   177.827   68.044
    s21  general   163.448   68.317
    s22  general   149.765   67.348
    s23  general   125.248   65.160
    s24  general   107.069   68.998
    s25  general    94.002   69.935
    s26  general    81.845   68.718
    s27  general    68.643   71.327
    s28  general    71.589   87.122
    s29  general    89.843   85.611
    s30  general   144.327   87.910
    s31  general   164.904   84.989
    s32  general   178.698   86.823
    s33  general   191.800   88.416
    s34  general   204.228   86.488
    s35  general   196.219  104.215
    s36  general   183.727  108.881
    s37  general   146.838  106.107
    s38  general    71.948  105.254
    s39  general    42.896  112.844
    s40  general    52.390  124.726
    s41  general    68.454  125.032
    s42  general   169.389  125.077
    s43  general   186.083  121.532
    t00  tap       200.448   94.500
    t01  tap       135.702   58.590
    t02  tap       176.742   39.150
    t03  tap       187.434   12.690
    t04  tap       161.568   71.550
    t05  tap       193.968   16.470
    t06  tap       193.482   49.140
    t07  tap       176.040   11.070
    t08  tap       181.224   39.960
    t09  tap       177.606  108.000
    t10  tap       187.542   24.030
    t11  tap       192.348  107.730
    t12  tap        43.632    9.450
    t13  tap        11.016   89.910
    t14  tap         9.666   89.640
    t15  tap         8.532   90.450
    t16  tap        39.420   31.320
    t17  tap         7.560  119.070
    t18  tap         5.400  123.660
    t19  tap        43.200    8.640
    t20  tap        39.582   98.820
    t21  tap        36.612    7.830
    t22  tap         6.480  127.710
    t23  tap        10.746   95.580
    k00  clock     123.270   84.603
}

# register group beside each tap buffer
set flow(spare_tap_groups) {
    t00  {g_lane[0].u_collide_lane.cu}
    t01  {u_moments.node_pops}
    t02  {u_moments.square_hl}
    t03  {g_lane[3].u_collide_lane.cu}
    t04  {g_lane[3].u_collide_lane.omega_local}
    t05  {g_lane[2].u_collide_lane.cu}
    t06  {g_lane[4].u_collide_lane.phase}
    t07  {g_lane[3].u_collide_lane.a_floor}
    t08  {u_moments.square_hh}
    t09  {g_lane[0].u_collide_lane.omega_local}
    t10  {g_lane[2].u_collide_lane.uz_hold}
    t11  {g_lane[0].u_collide_lane.a_floor}
    t12  {u_bank_arbiter.head}
    t13  {u_stream_port.in_read_ptr}
    t14  {u_stream_port.in_entry1}
    t15  {u_stream_port.in_entry0}
    t16  {u_bank_addr.self_base}
    t17  {u_stream_port.out_count}
    t18  {u_stream_port.return_valid}
    t19  {u_bank_arbiter.pending}
    t20  {u_stream_port.request_word_high}
    t21  {u_bank_arbiter.any_read}
    t22  {u_stream_port.out_read_ptr}
    t23  {u_stream_port.words_left}
}
