# =============================================================================
# scan.tcl : scan flop swap and chain stitching
# =============================================================================

# =============================================================================
# Swap
# =============================================================================

# Every DFFHQN becomes the SDFH of the same drive and threshold, in place,
# with SE on scan_en. SI stays open until the chains are stitched.
proc scan_swap_flops {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [scan_port_net scan_en]

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

        set name   [$inst getName]
        set nets   {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set orient   [$inst getOrient]
        set status   [$inst getPlacementStatus]
        set dont_touch [$inst isDoNotTouch]

        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_en
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
        $scan_inst setDoNotTouch $dont_touch
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped to SDFH"
}

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# =============================================================================
# Clock domains
# =============================================================================

# The clock port behind a flop, through buffers, inverters and clock gates.
proc scan_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} break
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq "" || $input eq "NULL"} break
        set net $input
    }
    error "scan: no clock port found behind [$inst getName]"
}

# =============================================================================
# Stitching
# =============================================================================

# Orders flops in bands of the given height, alternating in x, upwards or
# downwards.
proc scan_snake {flops band upward} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# A two-flop synchronizer keeps its second stage right behind its first, so
# that no chain ends on a first stage and the first stage feeds only the
# second.
proc scan_pair_stages {ordered} {
    set block [ord::get_db_block]
    set second {}
    foreach inst $ordered {
        if {![regexp {^(.*[.])?stage1([^.]*)$} [$inst getName] -> prefix suffix]} continue
        set partner [$block findInst "${prefix}stage2$suffix"]
        if {$partner ne "NULL" && $partner in $ordered} {
            dict set second $inst $partner
        }
    }
    set followers [dict values $second]
    set result {}
    foreach inst $ordered {
        if {$inst in $followers} continue
        lappend result $inst
        if {[dict exists $second $inst]} {
            lappend result [dict get $second $inst]
        }
    }
    return $result
}

# Core flops are split by x into equal strips, one chain each, and every
# chain runs up the west half of its strip and down the east half, so that
# both ends sit near the scan pins on the south edge. The ring-clock flops
# form their own chain.
proc scan_stitch_chains {report_file} {
    global flow
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set band  [expr {round($flow(scan_band) * $dbu)}]

    set ring {}
    set core {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[scan_clock_port $inst] eq "ring_clk"} {
            lappend ring $inst
        } else {
            lappend core $inst
        }
    }

    set by_x {}
    foreach inst $core {
        lappend by_x [list [lindex [$inst getLocation] 0] $inst]
    }
    set by_x [lmap item [lsort -integer -index 0 $by_x] { lindex $item 1 }]

    # A synchronizer's second stage follows its first in x, so that the two
    # land in one strip: a strip boundary between them moves past the second.
    set by_x [scan_pair_stages $by_x]
    set core_chains [expr {$flow(scan_chains) - 1}]
    set count [llength $by_x]
    set bounds {0}
    for {set chain 1} {$chain < $core_chains} {incr chain} {
        set cut [expr {$chain * $count / $core_chains}]
        if {[regexp {(^|[.])stage2[^.]*$} [[lindex $by_x $cut] getName]]} {
            incr cut
        }
        lappend bounds $cut
    }
    lappend bounds $count
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [lindex $bounds $chain]
        set last  [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]
        set strip [lrange $by_x $first $last]
        set half  [expr {[llength $strip] / 2}]
        set up    [scan_snake [lrange $strip 0 [expr {$half - 1}]] $band 1]
        set down  [scan_snake [lrange $strip $half end] $band 0]
        lappend chains [scan_pair_stages [concat $up $down]]
    }
    set half [expr {[llength $ring] / 2}]
    set by_x {}
    foreach inst $ring {
        lappend by_x [list [lindex [$inst getLocation] 0] $inst]
    }
    set ring [lmap item [lsort -integer -index 0 $by_x] { lindex $item 1 }]
    lappend chains [scan_pair_stages [concat \
        [scan_snake [lrange $ring 0 [expr {$half - 1}]] $band 1] \
        [scan_snake [lrange $ring $half end] $band 0]]]

    set report [open $report_file w]
    puts $report [format "%-6s %-7s %-9s %s" chain flops inverted "first / last"]
    set chain 0
    foreach flops $chains {
        set inverted [scan_link_chain $chain $flops]
        scan_save_order $chain $flops
        puts $report [format "%-6d %-7d %-9s %s / %s" $chain [llength $flops] $inverted \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        incr chain
    }
    close $report
    puts "scan: [llength $chains] chains stitched, see $report_file"
}

# Joins scan_in, the flops in order and scan_out. Each QN inverts, so a
# chain of odd length gets an inverter before scan_out and every chain shifts
# without inversion. Returns whether the inverter was added.
proc scan_link_chain {chain flops} {
    set block [ord::get_db_block]

    set previous [scan_port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            $qn connect $net
        }
        set previous [$qn getNet]
    }

    # The RTL ties scan_out low, through a port buffer that is left with
    # nothing to drive.
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
        $out disconnect
        scan_drop_unloaded $old
    }

    set inverted 0
    if {[llength $flops] % 2} {
        set last [lindex $flops end]
        set master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
        set inverter [odb::dbInst_create $block $master "scan_out_inverter_$chain"]
        $inverter setLocation {*}[$last getLocation]
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_out_inverted_$chain"]
        [$inverter findITerm Y] connect $previous
        set inverted 1
    }
    $out connect $previous
    global_connect
    return $inverted
}

# Removes a net that drives nothing, with its driver, and so on back along
# the driver's input.
proc scan_drop_unloaded {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} return
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
            set driver [$iterm getInst]
        }
        if {$driver ne "" && [string match SDFH* [[$driver getMaster] getName]]} return
        set input NULL
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $input
    }
}

# =============================================================================
# Order by clock arrival
# =============================================================================

# The order of each chain is kept on the block, so that the clock tree stage
# can reorder it.
proc scan_save_order {chain flops} {
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block scan_chain_$chain]
    if {$property ne "NULL"} {
        odb::dbProperty_destroy $property
    }
    odb::dbStringProperty_create $block scan_chain_$chain [join [lmap inst $flops {$inst getName}] "\n"]
}

proc scan_saved_order {chain} {
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block scan_chain_$chain]
    if {$property eq "NULL"} {
        error "scan: chain $chain has no saved order"
    }
    return [lmap name [split [$property getValue] "\n"] {$block findInst $name}]
}

# A shift path from a flop to the next one's SI fails hold wherever the
# next flop is clocked later, and most of the hold buffers went there. Once
# the tree is built, the flops between the ends of each chain are put in
# groups by their leaf clock net, the groups run from the latest mean
# arrival at the fast corner to the earliest, and each group keeps its
# order along the chain. A link then meets a clock that is no later than its
# own, give or take the spread within a leaf, and shift setup at 100 MHz has
# the time to spare. The ends stay, so the ports keep their nets.
proc scan_order_by_clock {clock corner report_file} {
    global flow
    set block [ord::get_db_block]
    set arrival [dict get [::clock_arrival::sinks $clock] $corner]
    set latency {}
    dict for {pin value} $arrival {
        dict set latency [string map {\\ ""} [get_full_name $pin]] $value
    }

    set report [open $report_file w]
    puts $report [format "%-6s %-7s %-7s %s" chain flops leaves "links changed"]
    set chain 0
    while {[odb::dbStringProperty_find $block scan_chain_$chain] ne "NULL"} {
        set flops [scan_saved_order $chain]
        set first [lindex $flops 0]
        set last  [lindex $flops end]
        set inner [lrange $flops 1 end-1]
        set leaf_clock [scan_clock_port $first]
        if {$leaf_clock ne $clock} {
            incr chain
            continue
        }

        # A chain can end on a synchronizer's second stage. Its first stage
        # then stays just ahead of it, or the pairing would move the end.
        set tail [list $last]
        if {[regexp {^(.*[.])?stage2([^.]*)$} [$last getName] -> prefix suffix]} {
            set partner [$block findInst "${prefix}stage1$suffix"]
            if {$partner in $inner} {
                set inner [lsearch -all -inline -not -exact $inner $partner]
                set tail [list $partner $last]
            }
        }

        # groups by leaf net, in order of first appearance
        set groups {}
        foreach inst $inner {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            dict lappend groups $leaf $inst
        }
        set keyed {}
        dict for {leaf members} $groups {
            set sum 0.0
            foreach inst $members {
                set pin [string map {\\ ""} "[$inst getName]/CLK"]
                if {![dict exists $latency $pin]} {
                    error "scan: no arrival of $clock at $pin"
                }
                set sum [expr {$sum + [dict get $latency $pin]}]
            }
            lappend keyed [list [expr {$sum / [llength $members]}] $members]
        }
        set ordered [list $first]
        foreach item [lsort -real -decreasing -index 0 $keyed] {
            lappend ordered {*}[lindex $item 1]
        }
        lappend ordered {*}$tail
        set ordered [scan_pair_stages $ordered]
        if {[lindex $ordered end] ne $last} {
            error "scan: chain $chain no longer ends on [$last getName]"
        }

        set changed [scan_relink $ordered]
        scan_save_order $chain $ordered
        puts $report [format "%-6d %-7d %-7d %d" $chain [llength $ordered] [dict size $groups] $changed]
        incr chain
    }
    close $report
    puts "scan: chains reordered by $clock arrival, see $report_file"
}

# Joins each flop's SI to the QN net of the flop before it. Nets that then
# drive nothing, such as a repair buffer that fed only an SI, are removed.
proc scan_relink {flops} {
    set block [ord::get_db_block]
    set changed 0
    set released {}
    set previous [[[lindex $flops 0] findITerm QN] getNet]
    foreach inst [lrange $flops 1 end] {
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne $previous} {
            $si disconnect
            $si connect $previous
            lappend released $old
            incr changed
        }
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            $qn connect $net
        }
        set previous [$qn getNet]
    }
    foreach net [lsort -unique $released] {
        if {$net ne "NULL"} {
            scan_drop_unloaded $net
        }
    }
    return $changed
}
