# =============================================================================
# hold_eco.tcl : hold repair of the routed design on OpenROAD's extraction
# =============================================================================

# One round of the routed hold repair (specification, section 9). The
# design is timed on OpenROAD's extraction of its own layout, which reads
# hold within a picosecond of sign-off, where the layout tool's extraction
# read up to 7.7 ps above it. When hold meets the margin at every corner
# loaded, the round writes the final views and says so; otherwise it
# repairs, routes the nets that it touched and writes the database for the
# next round's extraction.
#   HOLD_DB, HOLD_SPEF  database and OpenROAD's SPEF of its layout
#   STAGE_DIR           where the repaired database and DEF go
#   FINAL_DIR           where the final views go once hold is met

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set out_dir   $::env(STAGE_DIR)
set final_dir $::env(FINAL_DIR)
file mkdir $out_dir $final_dir
foreach file [list $::env(HOLD_DB) $::env(HOLD_SPEF)] {
    if {![file isfile $file]} {
        error "hold_eco: no file at $file"
    }
}

read_db $::env(HOLD_DB)
set ::clock_tree_built 1
# The port budgets count from the mean clock arrival on the extracted wires,
# as sign-off reads them; the second read reaches the nets that the SDC loads.
read_spef $::env(HOLD_SPEF)
load_constraints
read_spef $::env(HOLD_SPEF)
set_routing_layers -signal $flow(signal_layers)
set_wire_rc -clock -layer $flow(clock_layer)

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "hold_eco: cannot read the parasitic annotation report"
}
if {$partial > 0} {
    error "hold_eco: $partial drivers partly annotated by $::env(HOLD_SPEF), which belongs to another layout"
}

proc worst_hold {} {
    set worst 1e30
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, 1e12 * [sta::worst_slack_scene $scene min])}]
    }
    return $worst
}

set before [stage_slack]
set hold [worst_hold]
puts [format "hold_eco: on the extracted wires setup %.1f ps, hold %.1f ps, margin %.1f ps" \
    [dict get $before wns] $hold $flow(routed_hold_margin)]

# =============================================================================
# Final views, once hold meets the margin
# =============================================================================

if {$hold >= $flow(routed_hold_margin)} {
    if {[dict get $before wns] < 0.0} {
        error [format "hold_eco: hold met but setup at %.1f ps" [dict get $before wns]]
    }
    stage_reports $out_dir hold_eco
    write_db $final_dir/$flow(top).odb
    write_def $final_dir/$flow(top).def
    write_verilog -remove_cells {FILLER* DECAP*} $final_dir/$flow(top).v
    puts "hold_eco: hold met, final views written"
    exit 0
}

# The last round only judges.
if {[info exists ::env(HOLD_LAST)] && $::env(HOLD_LAST)} {
    error [format "hold_eco: hold at %.1f ps after the last repair, under the %.1f ps margin" \
        $hold $flow(routed_hold_margin)]
}

# =============================================================================
# Repair, placement and routing of the touched nets
# =============================================================================

set cells_before [llength [[ord::get_db_block] getInsts]]
remove_fillers
global_route -start_incremental
source $::env(ROUTED_HOLD_REPAIR)
detailed_placement
global_route -end_incremental
filler_placement $flow(fill_cells)
global_connect
check_placement

detailed_route \
    -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer [lindex [split $flow(signal_layers) -] 0] \
    -top_routing_layer [lindex [split $flow(signal_layers) -] 1]
if {[file size $out_dir/drc.rpt] > 0} {
    error "hold_eco: the router left violations, see $out_dir/drc.rpt"
}
if {[check_antennas -report_file $out_dir/antenna.rpt] > 0} {
    error "hold_eco: antenna violations after routing, see $out_dir/antenna.rpt"
}

set cells_after [llength [[ord::get_db_block] getInsts]]
puts "hold_eco: round added [expr {$cells_after - $cells_before}] instances, fill included"
write_db $out_dir/$flow(top).odb
write_def $out_dir/$flow(top).def
puts "hold_eco: repaired, database written for the next extraction"
