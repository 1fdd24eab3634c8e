# =============================================================================
# liberty_split.tcl : input setup paths at a view's index point
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set corner   $::env(LIBERTY_CORNER)
set_thread_count $::env(THREADS)

# =============================================================================
# Libraries, layout and parasitics
# =============================================================================

foreach vt {LVT SLVT RVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(LIBERTY_DB)
read_spef $::env(LIBERTY_SPEF)

# The constraints that the view was written from, without input drivers, so
# that each port takes the slew set below as an ideal ramp.
set ::clock_tree_built 1
read_sdc $::env(LIBERTY_SDC)

# =============================================================================
# Operating point
# =============================================================================

proc by_name {first second} {
    string compare [get_name $first] [get_name $second]
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set clock_ports [get_ports $clocks]
set data_ports {}
foreach port [lsort -command by_name [all_inputs]] {
    if {$port ni $clock_ports} {
        lappend data_ports $port
    }
}

set_input_transition $::env(LIBERTY_CLOCK_SLEW) $clock_ports
set data_slew $::env(LIBERTY_DATA_SLEW)

# With LIBERTY_OTHERS=table every other input stands at the last slew of
# its own table (its max_transition in the view) while one input is timed,
# which is how the view's setup tables were found to be made. With zero the
# other inputs are ideal.
set others $::env(LIBERTY_OTHERS)
set rest_slew [dict create]
if {$others eq "table"} {
    set view [open $::env(LIBERTY_VIEW)]
    set text [read $view]
    close $view
    foreach {match name slew} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*input;[^\}]*?max_transition\s*:\s*([0-9.]+)} $text] {
        dict set rest_slew $name $slew
    }
}
foreach port $data_ports {
    set name [get_name $port]
    if {$others eq "table"} {
        if {![dict exists $rest_slew $name]} {
            error "liberty_split: no max_transition for input $name in the view"
        }
        set_input_transition [dict get $rest_slew $name] $port
    } else {
        set_input_transition 0 $port
    }
}

# =============================================================================
# Setup paths
# =============================================================================

# Records as check_liberty.tcl writes them, one input at a time at the
# data slew of the index point.
set report [open $::env(LIBERTY_REPORT) w]
foreach port $data_ports {
    puts $report [join [list @@ port [get_name $port] - input] \t]
}

foreach port $data_ports {
    set name [get_name $port]
    set_input_transition $data_slew $port

    foreach clock $clocks {
        foreach edge {rise fall} {
            with_output_to_variable text {
                report_checks -${edge}_from $port -to [get_clocks $clock] -path_delay max \
                    -format full_clock_expanded -fields {slew input_pin} -digits 4 -no_line_splits
            }
            puts $report [join [list @@ setup $name $clock $edge] \t]
            puts $report [string trimright $text]
        }
    }

    if {$others eq "table"} {
        set_input_transition [dict get $rest_slew $name] $port
    } else {
        set_input_transition 0 $port
    }
}
close $report

puts [format "liberty_split %s: %d inputs at %s ps, clocks at %s ps, others %s" \
    $corner [llength $data_ports] $data_slew $::env(LIBERTY_CLOCK_SLEW) $others]
