# =============================================================================
# cts.tcl : clock trees, port budgets and repair at both corners
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] scan.tcl]

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

read_db $::env(PLACED_DB)
load_constraints
set_routing_layers -signal $flow(signal_layers)

set block [ord::get_db_block]

# =============================================================================
# SRAM clock gates
# =============================================================================

# Each SRAM clock pin is driven by a clock gate of its own. The tree builder
# would give the gates a tree of their own, clocked well ahead of the
# registers, so their clock pins are taken off before the tree and fed from
# the register tree after it.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $flow(sram_clock_pin)]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: [$inst getName] is clocked by [$gate getName], not by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    dict set sram_gates $pin [list $gate [[$gate_clock getNet] getName]]
    $gate_clock disconnect
    $gate swapMaster [[ord::get_db] findMaster $flow(sram_gate_cell)]
}

# =============================================================================
# Trees
# =============================================================================

set_wire_rc -clock -layer $flow(clock_layer)
set_max_transition -clock_path $flow(clock_max_slew) [all_clocks]

clock_tree_synthesis \
    -root_buf $flow(clock_root_buffer) \
    -buf_list $flow(clock_buffers) \
    {*}$::env(CTS_OPTIONS)

# Buffers reached from a net through buffers alone, with the registers that
# each drives. Clock gates end the search, so only ungated leaves are found.
proc clock_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            } elseif {[string match BUF* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
        set driver [$net getFirstOutput]
        if {$registers && $driver ne "NULL"} {
            lappend leaves [$driver getInst]
        }
    }
    return $leaves
}

# Nearest pin of a net to a point, as {distance x y iterm}, in dbu
# (Manhattan)
proc net_nearest {net x y} {
    set nearest [list 1e30 $x $y NULL]
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok pin_x pin_y
        if {!$ok} continue
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < [lindex $nearest 0]} {
            set nearest [list $distance $pin_x $pin_y $iterm]
        }
    }
    return $nearest
}

# A gate is fed through a tap buffer of its own, placed at the tree net's
# nearest pin, so that the tree net carries one buffer input and not the
# wire to the SRAM, which held the registers under a tapped net back by up
# to 15 ps.
proc tap_gate {gate net} {
    global flow
    set block [ord::get_db_block]
    set name [string map {\\ "" [ "" ] "" . _} [$gate getName]]
    set buffer [$block findInst clkbuf_tap_$name]
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $flow(sram_tap_buffer)] clkbuf_tap_$name]
        set tap_net [odb::dbNet_create $block clknet_tap_$name]
        $tap_net setSigType CLOCK
        [$buffer findITerm Y] connect $tap_net
        [$gate findITerm CLK] connect $tap_net
    } else {
        [$buffer findITerm A] disconnect
    }
    set gate_box [$gate getBBox]
    lassign [net_nearest $net [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}] \
        [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]] distance x y
    [$buffer findITerm A] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [list $buffer $distance]
}

# Each gate stands at the mouth of its SRAM's pin channel, on the side of
# the nearest leaf, and is first tapped from that leaf's parent net. At the
# channel's closed end, where a short row has one supply stack, two clock
# cells gave the largest static drop.
set dbu [expr {double([$block getDefUnits])}]
set leaves {}
foreach pin [dict keys $sram_gates] {
    lassign [dict get $sram_gates $pin] gate root_name
    set root [$block findNet $root_name]
    if {![dict exists $leaves $root]} {
        dict set leaves $root [clock_leaves $root]
    }
    lassign [$pin getAvgXY] ok pin_x pin_y
    set nearest ""
    set nearest_distance 1e30
    foreach buffer [dict get $leaves $root] {
        set box [$buffer getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) +
                            abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $buffer
            set nearest_distance $distance
        }
    }

    set macro [[$pin getInst] getBBox]
    set gate_box [$gate getBBox]
    set gap [expr {round($flow(sram_buffer_gap) * $dbu)}]
    set leaf_y [expr {([[$nearest getBBox] yMin] + [[$nearest getBBox] yMax]) / 2}]
    if {$leaf_y < ([$macro yMin] + [$macro yMax]) / 2} {
        set gate_y [expr {[$macro yMin] - $gap - [$gate_box dy]}]
    } else {
        set gate_y [expr {[$macro yMax] + $gap}]
    }
    $gate setLocation [expr {round($pin_x - [$gate_box dx] / 2)}] $gate_y
    $gate setPlacementStatus PLACED
    lassign [tap_gate $gate [[$nearest findITerm A] getNet]] tap distance
    puts [format "cts: %s gated by %s, tapped from the parent of %s, %.1f um away" \
        [[$pin getInst] getName] [$gate getName] [$nearest getName] [expr {$distance / $dbu}]]
}

# =============================================================================
# SRAM clock lead
# =============================================================================

# The SRAM clock pins lead the registers that write them (specification,
# section 6.1): each SRAM clock buffer is moved up the register tree, one
# level at a time, until the pin's early arrival at FF stands at least
# flow(sram_clock_lead) before the mean early arrival of the registers that
# drive its inputs. The SRAMs and the levels are found by query.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

# Early and late clock arrival at a pin in one corner, in ps
proc clock_pin_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
    if {![regexp {\(clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
        error "cts: no clock arrival at $pin in $scene"
    }
    return [list $early $late]
}

# Clock pins of the registers that drive an SRAM's inputs
proc sram_writers {sram} {
    set inputs [lmap pin [get_pins $sram/* -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq $::flow(sram_clock_pin)} continue
        set pin
    }]
    set writers {}
    foreach inst [get_fanin -to $inputs -startpoints_only -only_cells] {
        if {[get_full_name $inst] eq "" || [get_property $inst is_macro]} continue
        foreach pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
            lappend writers [get_full_name $pin]
        }
    }
    return [lsort -unique $writers]
}

# The tree nets above a net, through buffers, nearest first
proc tree_ancestors {net} {
    set found {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} break
        lappend found $net
    }
    return $found
}

proc sram_lead {sram writers} {
    set pin [lindex [clock_pin_arrival $sram/$::flow(sram_clock_pin) ff] 0]
    set sum 0.0
    foreach writer $writers {
        set sum [expr {$sum + [lindex [clock_pin_arrival $writer ff] 0]}]
    }
    return [list [expr {$sum / [llength $writers]}] $pin]
}

# Name of a database pin for the timer
proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Tree nets of a clock's register tree below a net, through buffers, with
# the registers' leaf nets among them
proc tree_nets {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set sram_leads {}
set sram_moved {}
set sram_tried {}
foreach pin [dict keys $sram_gates] {
    set sram [[$pin getInst] getName]
    set writers [sram_writers $sram]
    if {[llength $writers] == 0} {
        error "cts: no register drives $sram"
    }
    lassign [dict get $sram_gates $pin] gate root_name
    dict set sram_leads $sram [list $writers $gate $root_name]
}

# A short gate is moved to the tree net that makes up its shortfall, at most
# flow(sram_tap_spare) ps beyond it, whose nearest pin lies closest to the
# gate. The gain is read at that pin, where the tap buffer will stand, and a
# gate never returns to a net that it has left: one gate swapped between a
# leaf and an upper net, 0.1 ps short each time, until the stage failed. Each tap already on a net counts as that distance again, since SRAMs
# on one net shift each other and the net's registers.
set rounds 0
while {1} {
    set short {}
    dict for {sram entry} $sram_leads {
        lassign $entry writers gate root_name
        lassign [sram_lead $sram $writers] mean arrival
        set lead [expr {$mean - $arrival}]
        if {$lead < $flow(sram_clock_lead)} {
            dict set short $sram [list $gate $root_name $lead]
        } elseif {$rounds == 0 || [dict exists $sram_moved $sram]} {
            puts [format "cts: %s clock pin at %.1f ps (ff), %.1f ps before its %d writers" \
                $sram $arrival $lead [llength $writers]]
        }
    }
    if {[dict size $short] == 0} break
    if {[incr rounds] > 6} {
        error "cts: SRAM clock lead not reached after 6 rounds: [dict keys $short]"
    }
    dict for {sram entry} $short {
        lassign $entry gate root_name lead
        set tap [[[$gate findITerm CLK] getNet] getFirstOutput]
        set input [[$tap getInst] findITerm A]
        set net [$input getNet]
        set here [lindex [clock_pin_arrival [iterm_name $input] ff] 0]
        set need [expr {$flow(sram_clock_lead) - $lead}]
        set gate_box [$gate getBBox]
        set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
        set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
        set chosen ""
        set chosen_cost 1e30
        dict lappend sram_tried $sram [$net getName]
        foreach candidate [tree_nets [$block findNet $root_name]] {
            set driver [$candidate getFirstOutput]
            if {$driver eq "NULL" || [$candidate getName] in [dict get $sram_tried $sram]} continue
            if {[string match clkbuf_tap_* [[$driver getInst] getName]]} continue
            lassign [net_nearest $candidate $gate_x $gate_y] distance pin_x pin_y nearest_pin
            if {$nearest_pin eq "NULL"} continue
            set there [lindex [clock_pin_arrival [iterm_name $nearest_pin] ff] 0]
            set gain [expr {$here - $there}]
            if {$gain < $need || $gain > $need + $flow(sram_tap_spare)} continue
            set taps 0
            foreach iterm [$candidate getITerms] {
                if {[string match clkbuf_tap_* [[$iterm getInst] getName]]} {
                    incr taps
                }
            }
            set cost [expr {$distance * (1 + $taps)}]
            if {$cost < $chosen_cost} {
                set chosen $candidate
                set chosen_cost $cost
                set chosen_distance $distance
            }
        }
        if {$chosen eq ""} {
            error "cts: no tree net gives $sram the [format %.1f $need] ps that it lacks"
        }
        tap_gate $gate $chosen
        dict set sram_moved $sram 1
        puts [format "cts: %s lead %.1f ps, its clock gate's tap moved from %s to %s, %.1f um away" \
            $sram $lead [$net getName] [$chosen getName] [expr {$chosen_distance / $dbu}]]
    }
    estimate_parasitics -placement
}

# A row piece reaches the supply straps only where a strap crosses it, so
# the rail beyond its last crossing hangs from one stack. A clock buffer
# there, the largest static load of the block, gave the largest drop (2.1%
# on VDD), so a tree buffer beyond the outer crossings of its row piece is
# moved back between them.
set dbu [expr {double([$block getDefUnits])}]
set strap_x {}
foreach net_name {VDD VSS} {
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
        }
    }
    dict set strap_x $net_name [lsort -integer -unique $centres]
}
set row_pieces {}
foreach row [$block getRows] {
    lappend row_pieces [$row getBBox]
}
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set drives_sram 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set drives_sram 1
        }
    }
    if {$drives_sram} continue
    set box [$inst getBBox]
    foreach piece $row_pieces {
        if {[$box yMin] != [$piece yMin] || [$box xMin] < [$piece xMin] || [$box xMax] > [$piece xMax]} continue
        set low  [$piece xMin]
        set high [$piece xMax]
        foreach net_name {VDD VSS} {
            set inside {}
            foreach x [dict get $strap_x $net_name] {
                if {$x >= [$piece xMin] && $x <= [$piece xMax]} {
                    lappend inside $x
                }
            }
            if {[llength $inside] == 0} continue
            set low  [expr {max($low, [lindex $inside 0])}]
            set high [expr {min($high, [lindex $inside end])}]
        }
        set high [expr {$high - [$box dx]}]
        if {$high < $low} break
        set x [$box xMin]
        if {$x < $low} {
            set x $low
        } elseif {$x > $high} {
            set x $high
        } else {
            break
        }
        $inst setLocation $x [$box yMin]
        incr moved
        break
    }
}
puts "cts: $moved clock buffers moved between the outer strap crossings of their row pieces"

# A clock with few registers can be left without a tree, which sign-off
# fails, so its port then gets one buffer.
foreach clock_port {clk ring_clk} {
    set net [[$block findBTerm $clock_port] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -net $clock_port -buffer_cell $flow(clock_root_buffer) \
            -buffer_name ${clock_port}_root -net_name ${clock_port}_root
        puts "cts: $clock_port had no tree and got a root buffer"
    }
}

# =============================================================================
# Port buffers
# =============================================================================

# Repair can take out the buffer between a port and its logic, and a chain
# end of even length leaves scan_out on a net that feeds logic. Such ports
# get a buffer of their own, kept by dont_touch.
proc bare_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$bterm getIoType] eq "OUTPUT"} {
            if {[llength [$net getITerms]] > 1 || ![regexp {^(BUF|INV)} $master]} {
                return 1
            }
        } elseif {![regexp {^(BUF|INV|SDFH)} $master]} {
            return 1
        }
    }
    return 0
}

set port_buffers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set beside_pin 0
    foreach pattern $flow(port_buffer_inputs) {
        if {[$bterm getIoType] eq "INPUT" && [string match $pattern $name]} {
            set beside_pin 1
        }
    }
    if {[$bterm getSigType] ne "SIGNAL" || $name in {clk ring_clk} || !($beside_pin || [bare_port $bterm])} continue
    set label [string map {[ _ ] ""} $name]
    if {[$bterm getIoType] eq "OUTPUT"} {
        # The port keeps its net, whose name the netlist gives the port, and
        # the logic moves to a new one.
        set outer [$bterm getNet]
        set inner [odb::dbNet_create $block ${label}_core]
        foreach iterm [$outer getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $flow(port_buffer)] ${label}_port_buffer]
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $outer
        set box [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    } elseif {$beside_pin} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $flow(port_buffer) \
            -buffer_name ${label}_port_buffer -net_name ${label}_port \
            -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]]
    } else {
        set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $flow(port_buffer) \
            -buffer_name ${label}_port_buffer -net_name ${label}_port]
    }
    lappend port_buffers [get_full_name $buffer]
    puts "cts: $name got a port buffer"
}
global_connect
foreach buffer $port_buffers {
    set_dont_touch [get_cells $buffer]
}

# =============================================================================
# Port budgets and repair
# =============================================================================

# Port delays count from the mean arrival of the tree just built.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

# =============================================================================
# Clock gate thresholds
# =============================================================================

# The tree builder balances with SLVT clock gates, which the leakage ECO
# leaves as built: 133 of them leaked 8.9 uW at TT in the first gated
# layout's ECO. Each goes back to LVT where the latest arrival at SS of the
# registers below it stays within its clock's latest, so the skew does not
# grow, and repair keeps clock gates out of SLVT from here on.
proc gate_above {net} {
    global gate_of_net
    set name [$net getName]
    if {[info exists gate_of_net($name)]} {
        return $gate_of_net($name)
    }
    set gate ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set gate [gate_above [[lindex [lmap iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set iterm}] 0] getNet]]
        }
    }
    set gate_of_net($name) $gate
    return $gate
}

set swapped 0
set kept 0
foreach clock {clk ring_clk} {
    set latest -1e30
    set gate_latest {}
    dict for {pin latency} [dict get [::clock_arrival::sinks $clock] ss] {
        set iterm [$block findITerm [get_full_name $pin]]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set latest [expr {max($latest, $latency)}]
        set gate [gate_above [$iterm getNet]]
        if {$gate eq ""} continue
        if {![dict exists $gate_latest $gate] || [dict get $gate_latest $gate] < $latency} {
            dict set gate_latest $gate $latency
        }
    }
    dict for {gate gate_max} $gate_latest {
        set master [[$gate getMaster] getName]
        if {![string match *_75t_SL $master]} continue
        set output "[$gate getName]/GCLK"
        set before [lindex [clock_pin_arrival $output ss] 1]
        $gate swapMaster [[ord::get_db] findMaster [string map {_75t_SL _75t_L} $master]]
        set after [lindex [clock_pin_arrival $output ss] 1]
        if {$gate_max + $after - $before > $latest} {
            $gate swapMaster [[ord::get_db] findMaster $master]
            incr kept
        } else {
            incr swapped
        }
    }
}
puts "cts: $swapped SLVT clock gates put back to LVT, $kept kept for the skew"
set_dont_use $flow(tree_dont_use)
estimate_parasitics -placement

scan_order_by_clock clk ff $out_dir/scan_order_clk.rpt
scan_order_by_clock ring_clk ff $out_dir/scan_order_ring_clk.rpt
estimate_parasitics -placement

# scan_en is held by case analysis and would keep its loads without
# -case_ports.
# The setup repair also mends hold misses on the placement estimate, to
# 0 ps, so the hold repair's own margin acts only on what it leaves below.
repair_design -case_ports
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin)

detailed_placement
check_placement

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
stage_reports $out_dir cts

# The SRAM clock lead once the tree, the buffers and the repair stand. The
# upper bound keeps the input paths' setup at SS (specification, section 6.1).
set lead_report [open $out_dir/sram_lead.rpt w]
set lead_faults {}
dict for {sram entry} $sram_leads {
    lassign $entry writers gate
    lassign [sram_lead $sram $writers] mean arrival
    set lead [expr {$mean - $arrival}]
    set tap [[[[[[$gate findITerm CLK] getNet] getFirstOutput] getInst] findITerm A] getNet]
    puts $lead_report [format "%-40s lead %6.1f ps (ff)  writers %4d  gate %s  tap %s" \
        $sram $lead [llength $writers] [$gate getName] [$tap getName]]
    if {$lead < $flow(sram_clock_lead) - $flow(sram_clock_lead_slip) || $lead > $flow(sram_clock_lead_max)} {
        lappend lead_faults [format "%s %.1f" $sram $lead]
    }
}
close $lead_report
if {[llength $lead_faults]} {
    error "cts: SRAM clock lead outside [expr {$flow(sram_clock_lead) - $flow(sram_clock_lead_slip)}] to $flow(sram_clock_lead_max) ps: [join $lead_faults {, }]"
}

# Register tree skew at SS on the placement estimate, with the SRAM clock
# pins left out as sign-off leaves them out (specification, section 6.1)
set skew_report [open $out_dir/clock_skew.rpt w]
set times {}
dict for {pin latency} [dict get [::clock_arrival::sinks clk] ss] {
    if {[[[[$block findITerm [get_full_name $pin]] getInst] getMaster] isBlock]} continue
    lappend times $latency
}
set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
puts $skew_report [format "clk ss registers %d  arrival %.1f to %.1f ps  skew %.1f ps  bound %.1f ps" \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $skew $flow(clock_skew_max)]
close $skew_report
puts [format "cts: register tree skew %.1f ps at ss, bound %.1f ps" $skew $flow(clock_skew_max)]
if {$skew > $flow(clock_skew_max)} {
    error [format "cts: register tree skew %.1f ps at ss above its bound of %.1f ps" $skew $flow(clock_skew_max)]
}

write_db $out_dir/$flow(top).odb
