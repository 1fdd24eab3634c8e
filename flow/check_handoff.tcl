# =============================================================================
# check_handoff.tcl : reads each hand-off view as integration does
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set view_dir $::env(HANDOFF_DIR)
set check    $::env(HANDOFF_CHECK)
set top      [expr {[info exists ::env(HANDOFF_CELL)] && $::env(HANDOFF_CELL) ne "" ? $::env(HANDOFF_CELL) : $flow(top)}]
set corners  {SS TT FF}

set faults 0

proc fault {message} {
    global faults check
    incr faults
    puts "FAULT $check: $message"
}

proc view {name} {
    global view_dir
    set path [file join $view_dir $name]
    if {![file isfile $path] || [file size $path] == 0} {
        error "check $::check: view $path is missing or empty"
    }
    return $path
}

# Ports of the netlist's top module, one entry a bit, with their direction.
proc netlist_ports {file_name} {
    set channel [open $file_name]
    set text [read $channel]
    close $channel
    set end [string first endmodule $text]
    set pattern {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;}
    set ports {}
    foreach {all direction msb lsb name} \
        [regexp -all -inline -line $pattern [string range $text 0 $end]] {
        if {$msb eq ""} {
            dict set ports $name $direction
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
    if {[dict size $ports] == 0} {
        error "check $::check: no ports found in $file_name"
    }
    return $ports
}

# Kit libraries of one corner, for the sessions that link the netlist.
proc read_kit_libraries {corner} {
    global platform
    # The kit's libraries hold many timing groups on output pins, each warned.
    suppress_msg 1212
    foreach vt {LVT SLVT RVT} {
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}

# Runs a script in the caller's frame and returns what it printed. An error
# passes through with the text printed before it.
proc capture {script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result options]
    set text [sta::redirect_string_end]
    if {$status} {
        puts $text
        return -options $options $result
    }
    return $text
}

# Every warning in the text counts as a fault.
proc warnings_are_faults {label text} {
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            fault "$label: $line"
        }
    }
}

if {$check ni {lef liberty sdc-func sdc-shift spef}} {
    error "check: unknown view check $check"
}

# =============================================================================
# Abstract: outline, pins, supplies and keep-out
# =============================================================================

if {$check eq "lef"} {
    set ports [netlist_ports [view $top.v]]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef [view $top.lef]

    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        error "check lef: the abstract holds no macro $top"
    }
    set unit   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set width  [expr {[$master getWidth] / $unit}]
    set height [expr {[$master getHeight] / $unit}]
    puts [format "abstract: %s %s, %.3f x %.3f um, origin %s" \
        $top [$master getType] $width $height [$master getOrigin]]

    # edge of each signal group, as the specification places them
    set pin_edges {
        s_axis_*  west
        clk       west
        rst_n     west
        m_axis_*  west
        ring_*    south
        scan_*    south
    }
    set edge_layer [dict create west $flow(pin_layer_west) south $flow(pin_layer_south)]

    set seen {}
    set along {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} continue
        dict set seen $name 1

        if {![dict exists $ports $name]} {
            fault "pin $name is not a port of the netlist"
            continue
        }
        if {[string tolower [$mterm getIoType]] ne [dict get $ports $name]} {
            fault "pin $name is [$mterm getIoType], the netlist has [dict get $ports $name]"
        }

        set edge ""
        foreach {pattern side} $pin_edges {
            if {[string match $pattern $name]} {
                set edge $side
                break
            }
        }
        if {$edge eq ""} {
            fault "pin $name belongs to no edge"
            continue
        }

        set boxes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr boxes
                set layer [[$box getTechLayer] getName]
                if {$layer ne [dict get $edge_layer $edge]} {
                    fault "pin $name is on $layer, not [dict get $edge_layer $edge]"
                }
                set x0 [expr {[$box xMin] / $unit}]
                set y0 [expr {[$box yMin] / $unit}]
                set x1 [expr {[$box xMax] / $unit}]
                set y1 [expr {[$box yMax] / $unit}]
                if {($edge eq "west" && $x0 != 0) || ($edge eq "south" && $y0 != 0)} {
                    fault "pin $name at ($x0 $y0) does not touch the $edge edge"
                }
                dict set along $name [expr {$edge eq "west" ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
            }
        }
        if {$boxes == 0} {
            fault "pin $name has no shape"
        }
    }
    dict for {name direction} $ports {
        if {![dict exists $seen $name]} {
            fault "port $name has no pin"
        }
    }

    # Stream in below the clock and reset, stream out above them, ring and
    # scan in their stretches of the south edge.
    foreach name {clk rst_n} {
        if {![dict exists $along $name]} {
            error "check lef: no position for pin $name"
        }
    }
    set middle_low  [expr {min([dict get $along clk], [dict get $along rst_n])}]
    set middle_high [expr {max([dict get $along clk], [dict get $along rst_n])}]
    lassign $flow(ring_pin_span) ring_from ring_to
    lassign $flow(scan_pin_span) scan_from scan_to
    set stretches [list \
        s_axis_* west  0                                  $middle_low \
        m_axis_* west  $middle_high                       $height \
        ring_*   south [expr {$ring_from * $width}]       [expr {$ring_to * $width}] \
        scan_*   south [expr {$scan_from * $width}]       [expr {$scan_to * $width}]]
    foreach {pattern edge low high} $stretches {
        set values [dict values [dict filter $along key $pattern]]
        if {![llength $values]} {
            fault "no pins match $pattern"
            continue
        }
        set first [tcl::mathfunc::min {*}$values]
        set last  [tcl::mathfunc::max {*}$values]
        puts [format "pins %-9s %-5s %-3s %3d from %8.3f to %8.3f um" \
            $pattern $edge [dict get $edge_layer $edge] [llength $values] $first $last]
        if {$first < $low || $last > $high} {
            fault [format "pins %s lie from %.3f to %.3f um, outside %.3f to %.3f" \
                $pattern $first $last $low $high]
        }
    }
    puts [format "pins %-9s %-5s %-3s %3d from %8.3f to %8.3f um" \
        "clk rst_n" west $flow(pin_layer_west) 2 $middle_low $middle_high]

    # supply pins on the top supply layer
    set supply_layer M9
    foreach {name type} {VDD POWER VSS GROUND} {
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            fault "supply pin $name is missing"
            continue
        }
        if {[$mterm getSigType] ne $type} {
            fault "supply pin $name is [$mterm getSigType], not $type"
        }
        set straps 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $supply_layer} {
                    incr straps
                }
            }
        }
        puts "supply $name $type: $straps shapes on $supply_layer"
        if {$straps == 0} {
            fault "supply pin $name has no shape on $supply_layer"
        }
    }

    # The keep-out must be covered on every layer named for it. The x edges
    # of the obstructions cut the corner into slabs, and in each slab their
    # y ranges must close the whole height.
    lassign $flow(keepout) keepout_width keepout_height
    set region [list [expr {$width - $keepout_width}] [expr {$height - $keepout_height}] $width $height]
    lassign $region rx0 ry0 rx1 ry1
    foreach layer_name $flow(keepout_layers) {
        set boxes {}
        foreach box [$master getObstructions] {
            if {[[$box getTechLayer] getName] ne $layer_name} continue
            set bx0 [expr {max([$box xMin] / $unit, $rx0)}]
            set by0 [expr {max([$box yMin] / $unit, $ry0)}]
            set bx1 [expr {min([$box xMax] / $unit, $rx1)}]
            set by1 [expr {min([$box yMax] / $unit, $ry1)}]
            if {$bx0 < $bx1 && $by0 < $by1} {
                lappend boxes [list $bx0 $by0 $bx1 $by1]
            }
        }
        set cuts [list $rx0 $rx1]
        foreach box $boxes {
            lappend cuts [lindex $box 0] [lindex $box 2]
        }
        set cuts [lsort -real -unique $cuts]
        set open 0
        foreach x0 [lrange $cuts 0 end-1] x1 [lrange $cuts 1 end] {
            set middle_x [expr {($x0 + $x1) / 2}]
            set reach $ry0
            foreach box [lsort -real -index 1 $boxes] {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 > $middle_x || $bx1 < $middle_x || $by0 > $reach} continue
                set reach [expr {max($reach, $by1)}]
            }
            if {$reach < $ry1} {
                set open 1
            }
        }
        if {$open} {
            fault [format "keep-out %.3f %.3f %.3f %.3f is open on %s" {*}$region $layer_name]
        } else {
            puts [format "keep-out %.3f %.3f %.3f %.3f obstructed on %s" {*}$region $layer_name]
        }
    }
}

# =============================================================================
# Liberty: ports, clocks and the arcs of the port budgets
# =============================================================================

if {$check eq "liberty"} {
    set ports [netlist_ports [view $top.v]]
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [view ${top}_$corner.lib]
    }

    # Ports with a budget, the clock of their arcs and the arcs needed: data
    # inputs need setup and hold, data outputs clock-to-output, and the
    # resets the setup of their wire bound.
    set budgets {
        {^[sm]_axis_}              clk       data
        {^scan_(in|out)\[[0-6]\]$} clk       data
        {^ring_(in|out)_}          ring_clk  data
        {^scan_(in|out)\[7\]$}     ring_clk  data
        {^(ring_)?rst_n$}          clk       setup
    }
    set clocks {clk ring_clk}

    foreach corner $corners {
        set cell [get_lib_cells -quiet ${top}_$corner/$top]
        if {$cell eq ""} {
            fault "$corner: library ${top}_$corner holds no cell $top"
            continue
        }

        set arcs {}
        foreach arc_set [$cell timing_arc_sets] {
            if {[$arc_set from] eq "NULL"} continue
            dict lappend arcs [[$arc_set to] name] [list [[$arc_set from] name] [$arc_set role]]
        }

        set counted 0
        dict for {name direction} $ports {
            set port [$cell find_liberty_port $name]
            if {$port eq "NULL"} {
                fault "$corner: port $name is missing"
                continue
            }
            if {[sta::liberty_port_direction $port] ne $direction} {
                fault "$corner: port $name is [sta::liberty_port_direction $port], the netlist has $direction"
            }
            if {$name in $clocks} {
                if {![get_property $port is_clock]} {
                    fault "$corner: $name is not a clock pin"
                }
                continue
            }

            set needed {}
            foreach {pattern clock kind} $budgets {
                if {![regexp $pattern $name]} continue
                if {$kind eq "setup"} {
                    set needed [list [list $clock setup]]
                } elseif {$direction eq "input"} {
                    set needed [list [list $clock setup] [list $clock hold]]
                } else {
                    set needed [list [list $clock "Reg Clk to Q"]]
                }
                break
            }
            set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
            foreach arc $needed {
                if {$arc ni $found} {
                    fault "$corner: port $name lacks the [lindex $arc 1] arc from [lindex $arc 0]"
                }
            }
            if {[llength $needed]} {
                incr counted
            }
        }
        puts "$corner: [dict size $ports] ports, $counted with budget arcs"
    }

    # The block in a one-instance chip, timed at each corner. A fast view
    # written with the slow corner loaded shows no faster clock-to-output.
    set wrapper_file [file tempfile wrapper_name .v]
    puts $wrapper_file "module handoff_check;\n  $top block ();\nendmodule"
    close $wrapper_file
    read_verilog $wrapper_name
    link_design handoff_check
    file delete $wrapper_name

    set previous ""
    foreach corner $corners {
        set text [capture {
            report_dcalc -scene $corner -max -from block/clk -to block/m_axis_tvalid
        }]
        if {![regexp {Delay = ([-0-9.]+)} $text -> delay]} {
            fault "$corner: no clock-to-output delay on m_axis_tvalid"
            continue
        }
        puts [format "%s: clk to m_axis_tvalid %.1f ps" $corner $delay]
        if {$previous ne "" && $delay >= $previous} {
            fault "$corner: clock-to-output $delay ps is not below that of the slower corner"
        }
        set previous $delay
    }
}

# =============================================================================
# Constraints of one mode against the netlist
# =============================================================================

if {[string match sdc-* $check]} {
    set mode [string range $check 4 end]
    read_kit_libraries SS
    read_verilog [view $top.v]
    link_design $top

    # The routed block has its clock trees, so the clocks are propagated.
    set ::clock_tree_built 1
    set sdc_file [view $top.$mode.sdc]
    warnings_are_faults $top.$mode.sdc [capture {read_sdc $sdc_file}]
    puts "$mode: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
}

# =============================================================================
# Parasitics against the netlist
# =============================================================================

if {$check eq "spef"} {
    read_kit_libraries SS
    read_verilog [view $top.v]
    link_design $top
    set spef_file [view $top.spef]
    warnings_are_faults $top.spef [capture {read_spef $spef_file}]

    # A driver without parasitics is allowed only on a net that reaches no
    # load and no port, such as an unused carry or SRAM output.
    set text [capture {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "check spef: no annotation report"
    }
    if {$partial > 0} {
        fault "$partial drivers are partially annotated"
    }
    set dangling 0
    foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            fault "net of port $name has no parasitics"
            continue
        }
        set net [$pin net]
        set loads {}
        if {$net ne "NULL"} {
            set loads [concat \
                [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net]]
        }
        if {[llength $loads]} {
            fault "net of $name has [llength $loads] loads and no parasitics"
        } else {
            incr dangling
        }
    }
    puts "spef: [llength [get_nets *]] nets, $unannotated drivers without parasitics, $dangling of them on dangling nets"
}

if {$faults > 0} {
    error "check $check: $faults faults"
}
puts "check $check: pass"
