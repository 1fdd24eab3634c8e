# =============================================================================
# route.tcl : global and detailed routing and fill
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

read_db $::env(CTS_DB)
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $flow(signal_layers)
set_wire_rc -clock -layer $flow(clock_layer)

# =============================================================================
# Global route
# =============================================================================

# An overflow stops the stage here.
global_route \
    -guide_file $out_dir/route.guide \
    -congestion_report_file $out_dir/congestion.rpt

estimate_parasitics -global_routing
set before [stage_slack]
puts [format "global route: wns %.1f tns %.1f hold %.1f" \
    [dict get $before wns] [dict get $before tns] [dict get $before hold]]

# Repair on global-route parasitics, with the routes of the touched nets
# brought up to date after each pass.
# A net under case analysis has no slew in the timer, so the scan enable
# tree is repaired with the case lifted. scan_en has no input delay in this
# mode, so no path through it is timed meanwhile.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental

# Hold is left to the routed ECO stage, on extracted wires.
global_route -start_incremental
repair_timing -setup -setup_margin $flow(setup_margin)
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
stage_reports $out_dir global_route
write_db $out_dir/$flow(top).global.odb

set slack [stage_slack]
if {[dict get $slack wns] < $flow(route_wns_floor) || [dict get $slack hold] < $flow(route_hold_floor)} {
    error [format "route: setup %.1f ps or hold %.1f ps at global route is too far from closure for detailed routing" \
        [dict get $slack wns] [dict get $slack hold]]
}

# =============================================================================
# Antennas
# =============================================================================

if {[check_antennas -report_file $out_dir/antenna_global.rpt] > 0} {
    repair_antennas
}

# =============================================================================
# Fill and detailed route
# =============================================================================

# Fill goes in before the router, so that its metal is routed around.
filler_placement $flow(fill_cells)
global_connect
check_placement

detailed_route \
    -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer [lindex [split $flow(signal_layers) -] 0] \
    -top_routing_layer [lindex [split $flow(signal_layers) -] 1]

check_antennas -report_file $out_dir/antenna.rpt

# =============================================================================
# Views
# =============================================================================

# Extraction drops the router's patches, so the database is written first.
write_db $out_dir/$flow(top).odb

# =============================================================================
# Reports
# =============================================================================

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_reports $out_dir route
