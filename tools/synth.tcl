# =============================================================================
# synth.tcl : gatesyn script for the flat netlist
# =============================================================================
# gatesyn tools/synth.tcl OUT_DIR TOP SDC RTL_FILES..

lassign $argv out_dir top sdc
set rtl_files [lrange $argv 3 end]

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# =============================================================================
# Libraries
# =============================================================================

# LVT comes first, so it sets the units and wins where a twin is as good.
# SLVT and RVT stay available to the mapper. SRAM views come last.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_lef $env(PLATFORM_DIR)/lef/fakeram_256x128.lef

# =============================================================================
# Cells
# =============================================================================

# Only DFFHQN flops have an SDFH twin for the scan swap. DFFHQx4 has none,
# and no other flop or latch is wanted in mapped logic.
set_dont_use {
    DFFHQx4_*
    DFFLQ*
    DFFASRHQN*
    SDF*
    DHL*
    DLL*
    *xp*_ASAP7*
}

# =============================================================================
# Design
# =============================================================================

# Registers keep their RTL names and stay even when constant or equal, so
# that the register-level proof against the RTL pairs every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $rtl_files
read_sdc -read_dir /opt/signoff $sdc

# High effort builds at high and medium and keeps the better one. At medium
# the build rests on the order in which gates are met, and a change of the
# text anywhere draws the cells anew by some 0.2% of area either way; high
# effort searches further on the sized cells and gave 1.2% less area for
# the same clock estimate on release 1.5's text.
synthesize -effort high -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/lbm_engine.v
