# =============================================================================
# route_eco.tcl : limit and setup repair on the routed database
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $flow(signal_layers)
set_wire_rc -clock -layer $flow(clock_layer)

# =============================================================================
# Repair on extracted parasitics
# =============================================================================

# Limits and setup are mended here on the layout tool's extraction, which
# reads setup up to 27 ps below sign-off and so errs on the safe side. Each
# round adds its cells, routes the nets that they touch and extracts again.
# Hold is left to the next stage, which times on OpenROAD's extraction.
set extraction_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
set before [stage_slack]
set cells_before [llength [[ord::get_db_block] getInsts]]
puts [format "routed: wns %.1f tns %.1f hold %.1f" \
    [dict get $before wns] [dict get $before tns] [dict get $before hold]]

# The scan enable tree is repaired with its case lifted, as at global route.
unset_case_analysis [get_ports scan_en]
source $::env(ROUTED_REPAIR)
set_case_analysis 0 [get_ports scan_en]

set cells_after [llength [[ord::get_db_block] getInsts]]
puts "route_eco: [expr {$cells_after - $cells_before}] instances added"

global_connect
check_placement
check_antennas -report_file $out_dir/antenna.rpt

# =============================================================================
# Views
# =============================================================================

write_db $out_dir/$flow(top).odb
write_def $out_dir/$flow(top).def

# =============================================================================
# Reports
# =============================================================================

extract_parasitics -for_timing -ext_model_file $extraction_rules
stage_reports $out_dir route_eco
