# =============================================================================
# place.tcl : placement, scan stitching and repair at SS
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

read_db $::env(FLOORPLAN_DB)
load_constraints
set_routing_layers -signal $flow(signal_layers)

# =============================================================================
# First placement and scan chains
# =============================================================================

# The first placement keeps the netlist as synthesized, so that its
# utilization is the one that sized the core. Repair comes after the chains.
global_placement -timing_driven \
    -keep_resize_below_overflow 0 \
    -density     $flow(place_density) \
    -random_seed $flow(place_seed)

scan_stitch_chains $out_dir/scan_chains.rpt

# Spares come after the chains, so that no chain holds one, and before
# repair, so that they count in every figure from here on.
place_spare_islands

report_design_area
write_def $out_dir/$flow(top).global.def

# =============================================================================
# Repair
# =============================================================================

# scan_en is held by case analysis, so its thousands of SE loads would keep
# a single driver without -case_ports.
estimate_parasitics -placement
repair_design -case_ports

repair_timing -setup -setup_margin $flow(setup_margin)

detailed_placement
lock_spare_islands

# The stage stops on an illegal placement or a supply that is cut off.
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement

# SS sets every setup figure, as FF is faster on every arc.
report_worst_slack -max > $out_dir/wns.rpt
report_tns -max >> $out_dir/wns.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -format end > $out_dir/endpoints.rpt
report_checks -path_delay max -corner ss -group_path_count 3 -fields {fanout cap slew} > $out_dir/paths.rpt
report_design_area > $out_dir/area.rpt
check_setup -verbose > $out_dir/check_setup.rpt

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr counts $vt
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $out_dir/vt.rpt w]
foreach vt [lsort [dict keys $counts]] {
    puts $report [format "%-4s %7d %6.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
puts $report [format "%-4s %7d" all $total]
close $report

write_db $out_dir/$flow(top).odb
write_def $out_dir/$flow(top).def
write_verilog $out_dir/$flow(top).v
