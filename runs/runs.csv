run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01_trial_synthesis,synthesis,,,,,,16682,57267 cells at LANES 5 and 59877 at LANES 6; LANES 5 kept
02_first_placement,placement,16.45,0,,,,18123,SS with OCV and 25 ps uncertainty; ideal clocks; 58736 cells; 54% utilization
03_cts_sram_clock,cts,20.3,0,6.0,,,18583,SRAM clock pins on own leaf buffers; port register offset 42.0 to 14.1 ps; hold buffers 3779 to 2457; estimated parasitics
04_route_fill,global route,7.6,0,6.8,0,,,stopped at fill (DPL-0050 no LVT filler); fill list now takes all three flavours
05_route_grid_vias,detailed route,9.1,0,5.1,0,0,18678,1588 grid markers (V8 cut and M8 spacing) cleared by centring the M8 straps between rails; extracted parasitics
06_signoff_first,signoff,16.3,0,6.1,0,0,18678,first whole sign-off; failed crossings (unlisted) electrical (scan_en slew and 4 bare ports) ir (2.12% VDD) rtl (netlist older than the RTL) record
07_route_macro_tracks,detailed route,10.8,0,-7.1,0,0,,new synthesis gave 535 rows and north SRAM pins off the M4 tracks (DRT-0073); core now a multiple of 8 rows; routed clean but one scan path missed hold
08_route_hold_margin,detailed route,11.8,0,6.3,0,0,18849,hold repaired with 15 ps in hand after the tree and at global route; 5905 hold buffers
09_signoff_port_buffers,signoff,18.6,0,5.4,0,0,18849,second sign-off; crossings electrical ir passed; output port buffers left the port's net on the logic (loops and fighting drivers); port now keeps its net
10_signoff_routed,signoff,20.3,0,6.7,0,0,18844,27 of 28 checks passed; gatesim test=ring failed on both netlists and passed on a gatesim-only rerun (race left to RTL and bench); IR 1.68%; skew 25.8 ps; port offset 12.0 ps
11_signoff_pass,signoff,20.3,0,6.7,0,0,18844,SIGNOFF PASS on the layout of run 10 unchanged; gatesim 20 of 20; record 18 of 18
12_signoff_freeze,signoff,20.3,0,6.7,0,0,18844,SIGNOFF PASS at the RTL freeze with coverage 100% and the die-area goal; gatesim 20 of 20
13_signoff_outline,signoff,17.7,0,8.1,0,0,18503,1.6:1 die frozen as numbers; chains ordered by clock arrival; hold repaired after routing on extracted wires; hold buffers 5905 to 2237; failed electrical (scan enable tree 375 ps slew under case analysis) and record
14_signoff_closure,signoff,26.2,0,7.9,0,0,18503,SIGNOFF PASS at closure; scan enable tree repaired with the case lifted; 62390 placed cells; IR 1.54%; skew 41.8 ps; port offset 9.2 ps; record renewed
15_vt_eco_record,signoff,23.2,0,8.1,0,0,18503,first whole sign-off of the Vt ECO (earlier swap script); SIGNOFF PASS; 8371 cells re-mastered; TT leakage 1.400 to 1.372 mW; RVT 80.5%; record written
16_release,signoff,20.1,0,8.5,0,0,18503,release 1.0 from a clean clone of c93c267; SIGNOFF PASS with --release on the closed layout and the Vt ECO; TT leakage 1.400 to 1.348 mW; RVT 81.45%; SLVT 3.89%; own checks and hand-off checks pass
17_clock_skew,signoff,26.2,0,7.9,,,,clocks and slack of rebuilds of 699db0e 5c9de5d 2c9572a 0056ec1; skew 25.8 38.3 38.5 41.8 ps; rise from the tree on the 1.6:1 outline; costs no slack
18_lane_force_shared,placement,12.76,0,,,,,force constants shared by the lanes; lanes 23045 to 20882 cells and 3916 to 3584 flops; flat 55862 cells; lane proof chain passes
19_closure_1_1,signoff,40.5,0,8.0,0,,,shared-force RTL; tree bound 25 gave 1243 clock buffers and 91.37 mW; bound 30 gave 660 and +20.3 ps; bound 30 with a 15 ps setup margin gave +40.5 ps and 90.02 mW
21_drc_coverage,drc,,,,,0,,release 1.0 layouts with 15 further seeds (closed) and 14 (ECO); 271 and 267 of 360 windows judged; 0 violations; 90% not reached
20_release_1_1,signoff,31.1,0,6.8,0,0,,release 1.1 (b94022a): shared force unit; tree buffers between strap crossings; SIGNOFF PASS on both configurations with --record and from a clean clone with --release; IR 1.99%; 90.00 and 89.66 mW; lane cells and Liberty setup open
22_liberty_views_1_1,handoff,,,,,,,release 1.1 views against the block; setup up to +7.6 ps SS and -7.2 ps FF on an earlier 1.1 layout; offset per capture register; listed as liberty_views
23_liberty_writer,handoff,,,,,,,release 1.1 views split at SS TT FF; setup time and latency exact; writer holds other inputs at last slew (+6.8 ps) keeps the port net's step delay (-8.2 ps at 160 ps) and drops FA CON-SN paths (-0.6 ps); tool fault
24_lane_forms,synthesis,,,,,,,lane sketches bit-exact in simulation; per-node squares 25882 cells (+4501); late population read 21375 (-6); both 25820; goal 19588 not reached; estimates
25_spares_grid,signoff,47.2,0,6.7,0,0,9884,M2 rails: IR 1.99% to 0.95% (rails only) and 0.85% with spares; 56 spare islands of 21 cells and 2 ties (1288 cells 147.8 um2); first placement 53.31%; 90.69 mW closed
26_drc_windows,drc,,,,,0,,release 1.2 layouts; 105 seeds drawn reach 333 windows; seeds 0 39 16 5 51 86 40 10 15 27 judged on both layouts; 251 of 360 windows each; 0 violations; 90% not reached (29 more seeds a layout)
27_release_1_2,signoff,47.2,0,6.7,0,0,9884,release 1.2 (e70c337): 56 spare islands and M2 rails; SIGNOFF PASS on both configurations with --record and from a clean clone with --release; IR 0.85%; 90.69 and 90.14 mW; ECO +35.4 ps and 1.340 mW; lane cells and Liberty setup (tool) open
28_metal_eco,signoff,34.9,0,7.8,0,0,9884,release 1.2.1 metal-only change on the 1.2 base rebuilt from e70c337: 523 spares in 45 islands; 994 nets rerouted; M1 (V1 landings) to M7 and V1 to V6 changed; +23.5 mm wire; 90.44 mW; SIGNOFF OPEN: slew over limit on 168 pins at SS and 35 at TT and one ring clock pin at TT
29_metal_repair,eco,3.3,0,7.9,0,,,release 1.2.1 third attempt: slew repair of the routed change from 67 free spares in six rounds; layout tool's report: 67 pins over 0.32 ns at SS and 17 at TT (run 28: 168 and 35); ring clock pin 61.4 ps at TT; setup +3.3 ps SS on the count's crossing; not closed for want of free buffer-capable spares in the control band; not signed off
30_spares_1_3,route_eco,27.5,0,7.1,,0,9909,release 1.3 layout of the current RTL with its spare plan (flow's own reports; no sign-off): 44 general and 16 control islands 28 tap buffers and 2 clock spares (1503 cells 178.3 um2); first placement 53.42%; 80 spare flops within 40 um of the control registers; ECO +27.5 ps and RVT 82.66%; TT leakage 1.382 and 1.339 mW (flow)
31_release_1_3,signoff,33.2,0,7.1,0,0,9909,release 1.3 (head RTL with the replay count laid out afresh with the spare plan of run 30): closed SIGNOFF PASS; ECO SIGNOFF OPEN on its leakage goal alone (1.343 mW against 1.299 below the all-RVT floor of about 1.304); ECO +30.5 ps; 90.41 and 90.13 mW; IR 0.86%; skew 38.8 ps
32_drc_windows_1_3,drc,,,,,0,,release 1.3 layouts of run 31; seeds 0 39 16 5 51 86 40 10 15 27 judged on both layouts with the same windows; 243 of 360 windows each; 0 violations; 117 unjudged (51 macro 6 keep-out 3 channel 57 cell rows); 90% not reached
33_leakage_reasons_1_3,eco,27.5,0,7.1,,,,release 1.3 ECO of run 31 probed cell by cell: 45.2 uW above the all-RVT floor of which 15.8 on cells missing setup at RVT 20.1 under the setup margin 8.3 clock tree 0.5 guards; layout tool's timing reads setup -0.13 to +27 ps against sign-off (median 9.75); OpenROAD's SPEF read before and after the constraints -0.53 to +17.5 (median 0.41)
34_hold_buffers_1_3,route_eco,,,7.1,,,,release 1.3 closed layout: 2936 hold buffers traced with sign-off's SPEF: 1769 repair margin 820 SRAM input hold 328 stream input minimum delay 19 scan shift 0 clock skew 0 SRAM output hold; 242.8 um2 0.219 mW 0.30 uW leakage
35_eco_1_3_1,signoff,26.8,0,7.1,0,,9909,release 1.3.1 Vt ECO on release 1.3's closed layout with derived margins and OpenROAD's wires: three attempts (layout tool 1.3373 1.3371 1.3337 mW); sign-off TT leakage 1.3377 mW against the goal of 1.340; RVT 83.17% SLVT 3.10%
36_drc_eco_1_3_1,drc,,,,,0,,release 1.3.1 ECO of run 35; seeds 0 39 16 5 51 86 40 10 15 27; 243 of 360 windows judged with 0 violations; the same windows and stock marker counts as run 32; 117 unjudged; 90% not reached
37_release_1_3_1,signoff,26.8,0,7.1,,0,9909,release run of release 1.3.1 on a clean clone of 9ce2e7c with the release bars: SIGNOFF PASS for the closed layout (29 passed) and the ECO (30 passed); DEFs as runs 31 and 35; own and hand-off checks pass but the listed lane cell count; 58 min 33 s
38_layout_1_4,signoff,33.5,0,1.8,0,0,9751,release 1.4: SRAM clock lead of 10 ps and hold repaired on OpenROAD's extraction after routing; 322 hold buffers (21 margin) against 2936; closed SIGNOFF FAIL on power alone (90.325 mW against 90.30 after three attempts; listed); ECO SIGNOFF PASS at 1.3383 mW and +26.5 ps; DRC 0 violations on 240 of 360 windows over ten seeds; release run on 209a0b9 as the record runs
39_layout_1_5,signoff,29.1,0,1.5,0,0,9763,release 1.5: each SRAM clock gated by its enable through an ICGx5 fed by a tap buffer; stage skew 19.5 ps against 28 after SLVT clock gates went back to LVT; closed SIGNOFF PASS at 72.961 mW against 73.69 (90.325 in release 1.4); ECO SIGNOFF PASS at 1.3304 mW and +26.6 ps after three leakage attempts (1.3406 and 1.3417 missed); 261 hold buffers (18 margin); first placement 53.52% against 53.5% listed
40_release_1_5,signoff,29.1,0,1.5,0,0,9763,release run of release 1.5 on a clean clone of 2d09ebf with the release bars: SIGNOFF PASS for the closed layout (29 passed) and the ECO (30 passed); DEFs as run 39; own and hand-off checks pass but the listed utilization, tap spare and lane cell misses; DRC 0 violations on 242 of 360 windows over ten seeds; 56 min 7 s
41_layout_1_5_1,signoff,38.0,0,0.5,0,0,9541,release 1.5.1: synthesis at high effort (52819 cells; first placement 52.91% against 53.5%); spare places planned again (23 of 23 tap spares within 5 um); a port buffer beside each ring input pin (Liberty ring input setup +6.45 to +0.19 ps at SS); ECO margins 29.1 and 4.3 ps measured again; closed SIGNOFF PASS at 72.246 mW; ECO SIGNOFF PASS at 1.3365 mW and +28.3 ps; 206 hold buffers (8 margin)
42_release_1_5_1,signoff,38.0,0,0.5,0,0,9541,release run of release 1.5.1 on a clean clone of a936ecc with the release bars: SIGNOFF PASS for the closed layout (29 passed) and the ECO (30 passed); DEFs as run 41; own and hand-off checks pass but the listed lane cells; DRC 0 violations on 239 of 360 windows over ten seeds; 49 min 41 s
43_compact_layout_a,signoff,40.1,0,1.9,0,0,9567,compact derivative floorplan a (219.024 x 136.890 um, 29982 um2): first placement 62.01%, routed 63.74%; no overflow, centre band 40.1% of tracks; closed derivative passes every sign-off check but the record (no row yet) at 72.878 mW and +40.1 ps; every SRAM pin leads at FF, SS and TT; ECO with the derivative's own margins (26.8 and 5.2 ps) SIGNOFF PASS at 1.3345 mW and +26.7 ps
44_result_registers_1_5_2,signoff,32.2,0,1.3,0,0,9558,release 1.5.2: MOMENTUM and STEP_CYCLES copied at the STATUS read that finds done set (results run fails before and passes after); coverage exclusion narrowed to the state case's default; 53078 cells; spare places planned again (21 of 21 tap spares within 5 um); first placement 52.98%; closed SIGNOFF PASS at 72.355 mW and +32.2 ps; ECO SIGNOFF PASS at 1.3360 mW and +28.9 ps; 240 hold buffers (9 margin)
45_release_1_5_2,signoff,32.2,0,1.3,0,0,9558,release run of release 1.5.2 on a clean clone of ba11823 with the release bars: SIGNOFF PASS for the closed layout (29 passed) and the ECO (30 passed); DEFs as run 44; own and hand-off checks pass but the listed lane cells; DRC 0 violations on 238 of 360 windows over ten seeds; 54 min 52 s
