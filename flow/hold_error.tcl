# =============================================================================
# hold_error.tcl : endpoint hold slack of one stage's timing
# =============================================================================

# Times a database with the parasitics that one flow stage uses and writes
# the hold slack of every endpoint under a bound, so that the stage's figures
# can be set against sign-off's on the same layout (flow/hold_error.py).
#   HOLD_DB          database to time
#   HOLD_PARASITICS  placement, global_route, extract (the layout tool's own
#                    extraction, as the routed repair runs it) or spef
#   HOLD_SPEF        SPEF for spef, read before and after the constraints
#   HOLD_SCENE       corner whose figures are written, ff by default
#   HOLD_REPORT      table to write
# FLOW_CORNERS names the corners loaded, as in the stage that is measured.

source [file join [file dirname [info script]] setup.tcl]

set database $::env(HOLD_DB)
set method   $::env(HOLD_PARASITICS)
set scene    [expr {[info exists ::env(HOLD_SCENE)] ? $::env(HOLD_SCENE) : "ff"}]
set bound    120.0
if {![file isfile $database]} {
    error "hold_error: no file at $database"
}
if {$method ni {placement global_route extract spef}} {
    error "hold_error: HOLD_PARASITICS must be placement, global_route, extract or spef, not $method"
}
if {$scene ni [dict keys $flow_corners]} {
    error "hold_error: scene $scene is not among the corners loaded ($flow_corners)"
}

read_db $database
set ::clock_tree_built 1
if {$method eq "spef"} {
    if {![file isfile $::env(HOLD_SPEF)]} {
        error "hold_error: no file at $::env(HOLD_SPEF)"
    }
    # The port budgets count from the mean clock arrival on these wires.
    read_spef $::env(HOLD_SPEF)
}
load_constraints
set_routing_layers -signal $flow(signal_layers)
set_wire_rc -clock -layer $flow(clock_layer)

switch $method {
    placement    { estimate_parasitics -placement }
    global_route {
        global_route
        estimate_parasitics -global_routing
    }
    extract      { extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules }
    spef         { read_spef $::env(HOLD_SPEF) }
}

set table [open $::env(HOLD_REPORT).new w]
puts $table "# database   $database"
puts $table "# parasitics $method"
puts $table "# corners    $flow_corners"
puts $table "# scene      $scene"
puts $table [join {scene side endpoint slack_ps} \t]
set written 0
foreach path_end [find_timing_paths -path_delay min -scenes $scene \
                      -slack_max $bound -group_path_count 10000000 -endpoint_path_count 1] {
    puts $table [join [list $scene min [get_full_name [$path_end pin]] \
        [format %.3f [get_property $path_end slack]]] \t]
    incr written
}
close $table
if {$written == 0} {
    error "hold_error: no endpoint under $bound ps at $scene"
}
file rename -force $::env(HOLD_REPORT).new $::env(HOLD_REPORT)
puts [format "hold_error: %s at %s with corners {%s}: %d endpoints under %.0f ps, worst %.2f ps" \
    $method $scene $flow_corners $written $bound \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]]
