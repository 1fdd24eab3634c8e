# =============================================================================
# hold_trace.tcl : worst hold path through every hold buffer
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set database $::env(HOLD_DB)
set spef     $::env(HOLD_SPEF)
set corner   $::env(HOLD_CORNER)
set mode     $::env(HOLD_MODE)
foreach file [list $database $spef] {
    if {![file isfile $file]} {
        error "hold_trace: no file at $file"
    }
}
if {$mode ni {func shift}} {
    error "hold_trace: HOLD_MODE must be func or shift, not $mode"
}

# Each corner is timed in a session of its own. With several corners loaded
# the fast corner took wrong delays, so a second corner is refused here.
if {[llength [dict keys $flow_corners]] != 1} {
    error "hold_trace: FLOW_CORNERS must name one corner, not $flow_corners"
}

# =============================================================================
# Design, parasitics and constraints
# =============================================================================

read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/lbm_engine.$mode.sdc

# The port budgets are set against the mean clock arrival, which the SDC
# reads with the wires of the first read_spef. The second read reaches the
# nets whose loads the SDC sets.
read_spef $spef

# Spare cells, tie cells and unused SRAM outputs drive no wire and stay
# unannotated. A net that is only partly annotated, or a hold buffer left
# out, means a SPEF of another layout.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "hold_trace: cannot read the parasitic annotation report"
}
if {$partial > 0} {
    error "hold_trace: $partial drivers partly annotated by $spef, which belongs to another layout"
}
if {[regexp -line {^\s*(hold\d+)/Y\s*$} $annotation -> buffer]} {
    error "hold_trace: $spef leaves the output of $buffer unannotated"
}

set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {![string is double -strict $worst_hold] || abs($worst_hold) > 1e6} {
    error "hold_trace: no hold slack after reading $spef"
}

# =============================================================================
# Hold buffers
# =============================================================================

set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend buffers $inst
    }
}
if {[llength $buffers] == 0} {
    error "hold_trace: $database holds no hold buffer"
}

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# Kind of a path end: a port, a pin of an SRAM or a pin of a cell.
proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    return cell
}

# Early arrival at the clock pin of the cell that launches a path
proc launch_arrival {pin} {
    if {[$pin is_top_level_port]} {
        return -
    }
    set clock_pins [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"]
    if {[llength $clock_pins] == 0} {
        return -
    }
    format %.2f [get_property [lindex $clock_pins 0] arrival_min_rise]
}

# =============================================================================
# Worst path through each buffer
# =============================================================================

set report [open $::env(HOLD_REPORT) w]
puts $report "# database $database"
puts $report "# spef     $spef"
puts $report "# corner   $corner"
puts $report "# mode     $mode"
puts $report "# worst    $worst_hold"
puts $report [join {buffer master area start start_kind end end_kind end_pin slack launch capture
                    crpr library_hold chain endpoints} \t]

set traced 0
foreach inst $buffers {
    set name [$inst getName]
    set master [$inst getMaster]
    set area [format %.4f [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]]
    set output [get_pins $name/Y]
    set endpoints [lmap pin [get_fanout -from $output -endpoints_only] {get_full_name $pin}]

    set path_end [lindex [find_timing_paths -path_delay min -through $output] 0]
    if {$path_end eq "" || ![$path_end is_check] && ![$path_end is_output_delay]} {
        puts $report [join [list $name [$master getName] $area - - - - - - - - - - - [join $endpoints ,]] \t]
        continue
    }

    # hold buffers on the path with their own delay, input to output
    set chain {}
    set previous ""
    set previous_arrival 0.0
    foreach point [$path_end points] {
        set pin_name [get_full_name [$point pin]]
        if {[regexp {^(hold\d+)/Y$} $pin_name -> buffer] && $previous eq "$buffer/A"} {
            lappend chain "$buffer:[ps [expr {[$point arrival] - $previous_arrival}]]"
        }
        set previous $pin_name
        set previous_arrival [$point arrival]
    }

    set start [$path_end startpoint]
    set end [$path_end pin]
    set end_pin [expr {[$end is_top_level_port] ? "port" : [get_property $end lib_pin_name]}]
    puts $report [join [list $name [$master getName] $area \
        [get_full_name $start] [pin_kind $start] [get_full_name $end] [pin_kind $end] $end_pin \
        [ps [$path_end slack]] [launch_arrival $start] [ps [$path_end target_clk_delay]] \
        [ps [$path_end check_crpr]] [ps [$path_end margin]] [join $chain ,] [join $endpoints ,]] \t]
    incr traced
}
puts $report "# traced   $traced of [llength $buffers]"
close $report

puts [format "hold_trace: %s %s, %d hold buffers, %d with a hold path, worst hold %.2f ps" \
    $corner $mode [llength $buffers] $traced $worst_hold]
