# =============================================================================
# synth_eco.tcl : gatesyn script for the netlist of spare masters
# =============================================================================
# gatesyn tools/synth_eco.tcl OUT_DIR TOP SDC|- MASTERS RTL_FILES..
#
# The whole design is built from the masters of the spare islands alone (RVT,
# as the spares are), plus the flop that the spare scan flops stand in for.
# The metal-only change cuts the cones of its new and changed registers from
# this netlist.

lassign $argv out_dir top sdc masters
set rtl_files [lrange $argv 4 end]

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
# the clock gates are instantiated by name
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
    read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_lef $env(PLATFORM_DIR)/lef/fakeram_256x128.lef

set allowed {DFFHQNx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
foreach master $masters {
    lappend allowed ${master}_ASAP7_75t_R
}
set barred {}
foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {[lsearch -exact $allowed $name] < 0 && ![string match ICG* $name]
        && ![string match fakeram* $name]} {
        lappend barred $name
    }
}
set_dont_use -quiet [lsort -unique $barred]

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $rtl_files
# a block without clocks takes no constraints
if {$sdc ne "-"} {
    read_sdc -read_dir /opt/signoff $sdc
}

synthesize

report_cell_usage > $out_dir/cells.rpt
write_netlist $out_dir/$top.v
