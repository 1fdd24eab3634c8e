# =============================================================================
# metal.tcl : metal-only change on the routed base, from spares
# =============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow report.tcl]

set out_dir $::env(METAL_DIR)
file mkdir $out_dir

read_db $::env(BASE_DB)
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $flow(signal_layers)
set_wire_rc -clock -layer $flow(clock_layer)
set block [ord::get_db_block]

# =============================================================================
# Edits
# =============================================================================

# Every net that the edits touch loses its wires and is routed again; the
# rest keep theirs.
set touched [split [string trim [read [open $::env(METAL_TOUCHED)]]] "\n"]

global_route -start_incremental
source $::env(METAL_EDITS)
set destroyed 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "metal: [llength $touched] nets touched, $destroyed wires removed"

# Nets that the change left without pins go
set empty 0
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
        odb::dbNet_destroy $net
        incr empty
    }
}
puts "metal: $empty empty nets removed"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

detailed_route \
    -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer [lindex [split $flow(signal_layers) -] 0] \
    -top_routing_layer [lindex [split $flow(signal_layers) -] 1]

check_antennas -report_file $out_dir/antenna.rpt

# =============================================================================
# Views
# =============================================================================

write_db $out_dir/$flow(top).odb
write_def $out_dir/$flow(top).def
write_verilog -remove_cells {FILLER* DECAP*} $out_dir/$flow(top).v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_reports $out_dir metal
