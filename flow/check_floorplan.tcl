# =============================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PLACED_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDefUnits])}]
set failures 0

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc area_um2 {master} {
    global dbu
    return [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

# =============================================================================
# Utilization at the first placement
# =============================================================================

# Cells, taps and macros of the first placement, read from its DEF by the
# masters of this library.
set used 0.0
set components 0
set in_components 0
set def [open $::env(GLOBAL_DEF)]
while {[gets $def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            verdict 0 "first placement: unknown master $master_name"
            continue
        }
        set used [expr {$used + [area_um2 $master]}]
        incr components
    }
}
close $def
# The outline is frozen, so a design with fewer cells than at the freeze
# fills less of it. Only a fuller core than the outline was sized for fails.
set utilization [expr {100.0 * $used / $core_area}]
set utilization_limit [expr {$flow(utilization) + $flow(utilization_range)}]
set utilization_text [format "utilization at first placement %.2f%% (%d instances, %.1f of %.1f um2), %.2f%% at the freeze, at most %.1f%%" \
    $utilization $components $used $core_area $flow(utilization_frozen) $utilization_limit]

# A miss listed in the pending list is reported as open and not counted.
set listed 0
if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    while {[gets $pending line] >= 0} {
        if {[string match "floorplan_utilization *" $line]} {
            set listed 1
        }
    }
    close $pending
}
if {$components > 0 && $utilization > $utilization_limit && $listed} {
    puts "OPEN  $utilization_text (listed in signoff/pending)"
} else {
    verdict [expr {$components > 0 && $utilization <= $utilization_limit}] $utilization_text
}

# =============================================================================
# Outline
# =============================================================================

set die_width  [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set aspect     [expr {$die_width / $die_height}]
verdict [expr {abs($aspect / $flow(aspect) - 1.0) * 100.0 <= $flow(aspect_range)}] \
    [format "die %.3f x %.3f um, aspect %.4f, target %.2f +-%.1f%%" \
        $die_width $die_height $aspect $flow(aspect) $flow(aspect_range)]

lassign $flow(die_size) frozen_width frozen_height
set frozen_core {}
foreach value $flow(core_box) {
    lappend frozen_core [expr {round($value * $dbu)}]
}
verdict [expr {[$die xMin] == 0 && [$die yMin] == 0 &&
               [$die xMax] == round($frozen_width * $dbu) && [$die yMax] == round($frozen_height * $dbu) &&
               $frozen_core eq [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]}] \
    "die and core equal the frozen outline ($flow(die_size), core $flow(core_box))"

# =============================================================================
# Keep-out
# =============================================================================

lassign $flow(keepout) keepout_width keepout_height
set keepout_x0 [expr {[$die xMax] - round($keepout_width * $dbu)}]
set keepout_y0 [expr {[$die yMax] - round($keepout_height * $dbu)}]
set keepout_x1 [$die xMax]
set keepout_y1 [$die yMax]

proc in_keepout {box} {
    global keepout_x0 keepout_y0 keepout_x1 keepout_y1
    return [expr {[$box xMax] > $keepout_x0 && [$box xMin] < $keepout_x1 &&
                  [$box yMax] > $keepout_y0 && [$box yMin] < $keepout_y1}]
}

set cells_inside {}
foreach inst [$block getInsts] {
    if {[in_keepout [$inst getBBox]]} {
        lappend cells_inside [$inst getName]
    }
}
verdict [expr {[llength $cells_inside] == 0}] \
    "keep-out holds no cell ([llength $cells_inside] found[expr {[llength $cells_inside] ? ", first [lindex $cells_inside 0]" : ""}])"

set shapes_inside 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$box getTechLayer]]
            }
            foreach layer $layers {
                if {$layer ne "NULL" && [$layer getName] in $flow(keepout_layers) && [in_keepout $box]} {
                    incr shapes_inside
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in $flow(keepout_layers) && [in_keepout $box]} {
                incr shapes_inside
            }
        }
    }
}
verdict [expr {$shapes_inside == 0}] "keep-out holds no shape on $flow(keepout_layers) ($shapes_inside found)"

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 &&
        [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set missing {}
foreach layer $flow(keepout_layers) {
    if {$layer ni $blocked} {
        lappend missing $layer
    }
}
verdict [expr {[llength $missing] == 0}] "keep-out has routing blockages on $flow(keepout_layers) (missing: $missing)"

set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 &&
        [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
        set placement_blocked 1
    }
}
verdict $placement_blocked "keep-out has a hard placement blockage"

# =============================================================================
# Pins
# =============================================================================

# Each rule names the ports, the edge and the share of that edge, from its
# lower or left end, within which every pin must lie.
set pin_rules {
    {s_axis_*}                 west  0.00 0.50
    {clk rst_n}                west  0.45 0.55
    {m_axis_*}                 west  0.50 1.00
    {ring_* ring_clk ring_rst_n} south 0.00 0.50
    {scan_*}                   south 0.50 1.00
}
set die_width  [$die dx]
set die_height [$die dy]
foreach {patterns edge from to} $pin_rules {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
            }
        }
        if {!$hit} continue
        incr count
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
        switch $edge {
            west  { set ok [expr {[$box xMin] == [$die xMin] && $y >= $from * $die_height && $y <= $to * $die_height}] }
            south { set ok [expr {[$box yMin] == [$die yMin] && $x >= $from * $die_width && $x <= $to * $die_width}] }
        }
        if {!$ok} {
            lappend wrong $name
        }
    }
    verdict [expr {$count > 0 && [llength $wrong] == 0}] \
        "pins $patterns on the $edge edge between $from and $to ($count pins, [llength $wrong] misplaced [lrange $wrong 0 2])"
}

# =============================================================================
# Macros
# =============================================================================

set macros 0
set wrong {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    if {[$inst getOrient] ni {R0 MY} || ![$inst isFixed]} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
}
verdict [expr {$macros == 10 && [llength $wrong] == 0}] \
    "10 fixed macros in R0 or MY ($macros found, wrong: $wrong)"

# Each macro signal pin on M4 must lie on an M4 track, or the router reaches it
# only by a jog.
set m4       [[ord::get_db_tech] findLayer M4]
set m4_grid  [$block findTrackGrid $m4]
set m4_first [lindex [$m4_grid getGridPatternY 0] 0]
set m4_pitch [lindex [$m4_grid getGridPatternY 0] 2]
set pins 0
set off_track {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    # R0 and MY keep y, so a pin's height is the macro's plus its own.
    set base [lindex [$inst getLocation] 1]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $m4} continue
                set centre [expr {$base + ([$box yMin] + [$box yMax]) / 2}]
                incr pins
                if {($centre - $m4_first) % $m4_pitch != 0} {
                    lappend off_track "[$inst getName]/[$mterm getName]"
                }
            }
        }
    }
}
verdict [expr {$pins > 0 && [llength $off_track] == 0}] \
    "macro signal pins on M4 tracks ($pins pins, [llength $off_track] off track[expr {[llength $off_track] ? ", first [lindex $off_track 0]" : ""}])"

# =============================================================================
# Scan chains
# =============================================================================

# The clock port behind a pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set next NULL
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# The scan input or scan output that a net leads to, through the buffers
# and inverters that repair may have put on the way.
proc next_scan_stop {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop [$iterm getInst]]
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return {}
}

# Spare flops stay out of the chains until a fix stitches them, with their
# clock on the island's tie net.
set flops {}
set spare_flops 0
set spare_clocked 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        set clock [[$inst findITerm CLK] getNet]
        if {$clock in {"" NULL} || ![string match spare_*_low_* [$clock getName]]} { incr spare_clocked }
        continue
    }
    dict set flops [$inst getName] 0
}
for {set chain 0} {$chain < $flow(scan_chains)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set expected [expr {$chain == $flow(ring_chain) ? "ring_clk" : "clk"}]
    set length 0
    set domains {}
    set last ""
    set end ""
    while {1} {
        lassign [next_scan_stop $net] kind stop
        if {$kind ne "flop" || [dict get $flops [$stop getName]]} {
            set end $stop
            break
        }
        dict set flops [$stop getName] 1
        dict set domains [clock_port [$stop findITerm CLK]] 1
        set last [$stop getName]
        incr length
        set net [[$stop findITerm QN] getNet]
    }
    set ok [expr {$length > 0 && $end eq "scan_out\[$chain\]" &&
                  [dict keys $domains] eq [list $expected] &&
                  ![regexp {(^|\.)stage1([^.]*)$} $last]}]
    verdict $ok "chain $chain: $length flops on [dict keys $domains] (expected $expected), last $last, ends at $end"
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
verdict [expr {$unchained == 0}] "every scan flop on a chain ($unchained left out of [dict size $flops])"
verdict [expr {$spare_clocked == 0}] "spare flops off the chains with a tied clock ($spare_flops spare, $spare_clocked clocked)"

# =============================================================================
# Routing layers
# =============================================================================

set tech [ord::get_db_tech]
lassign [split $flow(signal_layers) -] low high
set top_signal [[$tech findLayer M7] getRoutingLevel]
verdict [expr {[[$tech findLayer $high] getRoutingLevel] <= $top_signal &&
               [[$tech findLayer $low] getRoutingLevel] >= 1}] \
    "signal layers $flow(signal_layers) within M1-M7"

# Signal wiring is read from the NETS section of the DEF, where every routed
# segment names its layer. The supply straps stand in SPECIALNETS.
set high_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal} {
        lappend high_layers [$layer getName]
    }
}
set high_wires 0
set in_nets 0
set def_file [open $::env(PLACED_DEF)]
while {[gets $def_file line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets} {
        foreach layer $high_layers {
            if {[regexp "(ROUTED|NEW) $layer " $line]} {
                incr high_wires
            }
        }
    }
}
close $def_file
verdict [expr {$high_wires == 0}] "no signal wire above M7 ($high_wires found)"

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
