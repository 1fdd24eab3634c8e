# =============================================================================
# check_liberty.tcl : port timing of the block at one corner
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

# The functional constraints as the block is signed off, drivers included.
set ::clock_tree_built 1
read_sdc $::env(LIBERTY_SDC)

# =============================================================================
# Paths at the ports
# =============================================================================

# Each record is a line of a kind, a port, a clock and the port's edge,
# followed by the worst path of that kind as the timer reports it. Times get
# four decimals, since ring paths run past 5 ns.
set report [open $::env(LIBERTY_REPORT) w]
set endpoints {}

proc by_name {first second} {
    string compare [get_name $first] [get_name $second]
}

proc escape {name} {
    string map {[ \\[ ] \\]} $name
}

proc record {kind port clock edge args} {
    global report endpoints
    with_output_to_variable text {
        report_checks {*}$args -format full_clock_expanded -fields {slew} -digits 4 -no_line_splits
    }
    puts $report [join [list @@ $kind $port $clock $edge] \t]
    puts $report [string trimright $text]

    # A path under a delay bound that ignores latency shows no capture
    # clock, so its endpoint register is noted for a second path.
    if {[regexp -line {\s(max|min)_delay$} $text] && [regexp {Endpoint: (\S+)} $text -> instance]} {
        dict set endpoints $instance 1
    }
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set clock_ports [get_ports $clocks]

foreach port [lsort -command by_name [concat [all_inputs] [all_outputs]]] {
    puts $report [join [list @@ port [get_name $port] - [get_property $port direction]] \t]
}

foreach port [lsort -command by_name [all_inputs]] {
    if {$port in $clock_ports} continue
    set name [get_name $port]
    foreach clock $clocks {
        foreach edge {rise fall} {
            record setup $name $clock $edge -${edge}_from $port -to [get_clocks $clock] -path_delay max
            record hold  $name $clock $edge -${edge}_from $port -to [get_clocks $clock] -path_delay min
        }
    }
}

foreach port [lsort -command by_name [all_outputs]] {
    set name [get_name $port]
    foreach clock $clocks {
        foreach edge {rise fall} {
            record max $name $clock $edge -from [get_clocks $clock] -${edge}_to $port -path_delay max
            record min $name $clock $edge -from [get_clocks $clock] -${edge}_to $port -path_delay min
        }
    }

    # external load of the port, from the constraints
    set net [get_name [get_nets -of_objects $port]]
    with_output_to_variable text {report_net $net}
    if {![regexp -line "^\\s*[escape $name] output port pin (\[0-9.]+)" $text -> load]} {
        error "check_liberty: no load found on output $name"
    }
    puts $report [join [list @@ load $name - -] \t]
    puts $report $load
}

# early clock path of each register under such a bound
foreach instance [dict keys $endpoints] {
    record latency $instance - rise -from [get_cells [escape $instance]] -path_delay min
}
close $report

puts [format "check_liberty %s: %d inputs, %d outputs, %d registers under delay bounds" \
    $corner [expr {[llength [all_inputs]] - [llength $clock_ports]}] \
    [llength [all_outputs]] [dict size $endpoints]]
