# =============================================================================
# clock_skew.tcl : register sink arrivals and skew by clock
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

set database $::env(CLOCK_DB)
if {![file isfile $database]} {
    error "clock_skew: no database at $database"
}
read_db $database
set ::clock_tree_built 1
load_constraints
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set block [ord::get_db_block]

# sinks listed at each end
set listed 10
set corner ss

# =============================================================================
# Clock path of a leaf
# =============================================================================

# Cells from the clock port to a leaf net, root first, as {instance master
# kind}. A leaf is walked once and kept, since many registers share it.
proc leaf_path {net} {
    global leaf_paths
    set name [$net getName]
    if {[info exists leaf_paths($name)]} {
        return $leaf_paths($name)
    }
    set path {}
    set seen {}
    while {1} {
        if {[llength [$net getBTerms]] > 0} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock_skew: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set inst_name [$inst getName]
        if {[dict exists $seen $inst_name]} {
            error "clock_skew: clock path loops at $inst_name"
        }
        dict set seen $inst_name 1
        set lib_cell [get_lib_cells -of_objects [get_cells $inst_name]]
        if {[get_property $lib_cell is_buffer]} {
            set kind buffer
        } elseif {[get_property $lib_cell is_inverter]} {
            set kind inverter
        } else {
            set kind gate
        }
        set path [linsert $path 0 [list $inst_name [[$inst getMaster] getName] $kind]]

        # follow the one input that the clock reaches
        set next ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet "$inst_name/[[$iterm getMTerm] getName]"]
            if {$pin ne "" && [sta::is_clock $pin]} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} {
            error "clock_skew: no clock input on $inst_name"
        }
        set net $next
    }
    set leaf_paths($name) $path
    return $path
}

# Group of a path by the cells before and after its last clock gate
proc path_group {path} {
    set before 0
    set gates 0
    set after 0
    foreach cell $path {
        if {[lindex $cell 2] eq "gate"} {
            incr gates
            incr before $after
            set after 0
        } else {
            incr after
        }
    }
    if {$gates == 0} {
        return [format "ungated, %d buffers" $after]
    }
    return [format "%d before, gate, %d after" $before $after]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# =============================================================================
# Sinks by clock
# =============================================================================

set report [open $::env(CLOCK_REPORT) w]
set units [[$block getTech] getDbUnitsPerMicron]
puts $report "database $database"
puts $report "corner   $corner, arrivals in ps, distances in um from leaf driver to sink (Manhattan)"

set sink_rows {}
foreach clock {clk ring_clk} {
    set arrivals [::clock_arrival::sinks $clock]
    if {![dict exists $arrivals $corner] || [dict size [dict get $arrivals $corner]] == 0} {
        error "clock_skew: $clock reaches no register at $corner"
    }

    set rows {}
    set leaves {}
    # The layout tool's arrival list keeps the SRAM clock pins, which sign-off
    # leaves out of its skew, so they are dropped here.
    dict for {pin arrival} [dict get $arrivals $corner] {
        set name [get_full_name $pin]
        set iterm [$block findITerm $name]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock_skew: $name is driven by a port, with no clock tree"
        }
        lassign [pin_xy $driver] driver_x driver_y
        lassign [pin_xy $iterm] sink_x sink_y
        set distance [expr {double(abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / $units}]
        set path [leaf_path $net]
        dict incr leaves [$net getName]
        lappend rows [list $name $arrival [$net getName] [[[$driver getInst] getMaster] getName] \
            [$driver getInst] $distance [path_group $path] [llength $path]]
    }
    if {[dict size $leaves] == 1} {
        error "clock_skew: every $clock register hangs on one net, with no clock tree"
    }
    set rows [lsort -real -index 1 $rows]
    lappend sink_rows $clock $rows
    dict set register_arrivals $clock [dict create {*}[concat {*}[lmap row $rows {lrange $row 0 1}]]]

    set times [lmap row $rows {lindex $row 1}]
    set low  [lindex $times 0]
    set high [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

    puts $report ""
    puts $report [string repeat = 78]
    puts $report "$clock"
    puts $report [string repeat = 78]
    puts $report [format "sinks %d  leaves %d  arrival %.1f to %.1f  mean %.1f  skew %.1f" \
        [llength $rows] [dict size $leaves] $low $high $mean [expr {$high - $low}]]

    set line_format "%-60s %7.1f %6.1f  %-40s %-24s %6.1f"
    set head_format "%-60s %7s %6s  %-40s %-24s %6s"
    foreach {title picked} [list earliest [lrange $rows 0 [expr {$listed - 1}]] \
                                 latest   [lreverse [lrange $rows end-[expr {$listed - 1}] end]]] {
        puts $report ""
        puts $report "$title $listed"
        puts $report [format $head_format register arrival offset "leaf net" "leaf driver" um]
        foreach row $picked {
            lassign $row name arrival net master inst distance
            puts $report [format $line_format $name $arrival [expr {$arrival - $mean}] \
                $net "$master" $distance]
        }
    }

    # groups by cells between root and register
    set groups {}
    foreach row $rows {
        lassign $row name arrival net master inst distance group cells
        dict lappend groups [list $cells $group] $arrival
    }
    puts $report ""
    puts $report "groups by cells between root and register"
    puts $report [format "%5s  %-28s %6s %7s %7s %7s" cells group sinks mean first last]
    foreach key [lsort -integer -index 0 [lsort -index 1 [dict keys $groups]]] {
        set times [dict get $groups $key]
        puts $report [format "%5d  %-28s %6d %7.1f %7.1f %7.1f" [lindex $key 0] [lindex $key 1] \
            [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
}

# =============================================================================
# Port registers
# =============================================================================

# The offset is taken against the register mean above. port_register_offsets
# of report.tcl takes its mean with the SRAM clock pins in it.
proc port_registers {ports} {
    set pins {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            set found [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set found [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach inst $found {
            if {[get_property $inst is_macro]} continue
            foreach pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
                dict set pins [get_full_name $pin] 1
            }
        }
    }
    return [dict keys $pins]
}

puts $report ""
puts $report "port registers against the register mean"
puts $report [format "%-9s %-22s %9s %7s %7s  %s" clock ports registers mean offset register]
set offsets {}
foreach {clock ports} {clk {s_axis_* m_axis_*} ring_clk {ring_in_* ring_out_*}} {
    set arrivals [dict get $register_arrivals $clock]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set worst 0.0
    set far ""
    set count 0
    foreach name [port_registers $ports] {
        if {![dict exists $arrivals $name]} continue
        incr count
        set offset [expr {abs([dict get $arrivals $name] - $mean)}]
        if {$offset > $worst} {
            set worst $offset
            set far $name
        }
    }
    puts $report [format "%-9s %-22s %9d %7.1f %7.1f  %s" $clock $ports $count $mean $worst $far]
    dict set offsets $clock $worst
}

puts $report ""
puts $report "as the stage reports give it"
port_register_offsets clk {s_axis_* m_axis_*} $report
port_register_offsets ring_clk {ring_in_* ring_out_*} $report

# =============================================================================
# Every sink
# =============================================================================

puts $report ""
puts $report "every sink, by arrival"
puts $report [format "%-9s %-60s %7s  %-40s %-24s %-34s %6s  %s" \
    clock register arrival "leaf net" "leaf driver" instance um group]
foreach {clock rows} $sink_rows {
    foreach row $rows {
        lassign $row name arrival net master inst distance group
        puts $report [format "%-9s %-60s %7.1f  %-40s %-24s %-34s %6.1f  %s" \
            $clock $name $arrival $net $master [$inst getName] $distance $group]
    }
}
close $report

puts [format "clock_skew: port offset clk %.1f ring_clk %.1f, report %s" \
    [dict get $offsets clk] [dict get $offsets ring_clk] $::env(CLOCK_REPORT)]
