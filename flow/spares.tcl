# =============================================================================
# spares.tcl : spare-cell islands with tied inputs
# =============================================================================

# Spares are named spare_<island>_<master>_<index>, and the low tie cells
# that hold their inputs spare_<island>_tie_<index>, on the nets
# spare_<island>_low_<index>. Every input, the flops' clock too, goes to a
# tie net, so no spare switches and no flop joins a clock tree until a fix
# connects it.
proc place_spare_islands {} {
    global flow
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDefUnits]
    set row   [lindex [$block getRows] 0]
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
    set core  [$block getCoreArea]
    set tie_master [$db findMaster $flow(spare_tie)]

    set spares 0
    set ties 0
    set islands 0
    foreach {island kind x y} $flow(spare_islands) {
        if {![dict exists $flow(spare_kinds) $kind]} { error "spares: island $island of unknown kind $kind" }
        set plan [dict get $flow(spare_kinds) $kind]
        set tie_count [dict get $plan ties]
        set rows [dict get $plan rows]

        # island cells
        set members {}
        foreach {cell count} [dict get $plan cells] {
            set master [$db findMaster ${cell}_ASAP7_75t_[dict get $plan vt]]
            if {$master eq "NULL"} { error "spares: no master $cell in [dict get $plan vt]" }
            for {set index 0} {$index < $count} {incr index} {
                lappend members [odb::dbInst_create $block $master spare_${island}_${cell}_$index]
            }
        }
        set tie_nets {}
        set tie_insts {}
        for {set index 0} {$index < $tie_count} {incr index} {
            set tie [odb::dbInst_create $block $tie_master spare_${island}_tie_$index]
            set net [odb::dbNet_create $block spare_${island}_low_$index]
            [$tie findITerm L] connect $net
            lappend tie_nets $net
            lappend tie_insts $tie
        }

        # inputs tied low, spread over the tie nets
        set pin 0
        foreach inst $members {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] ne "INPUT"} continue
                $iterm connect [lindex $tie_nets [expr {$pin % $tie_count}]]
                incr pin
            }
        }
        foreach net $tie_nets { $net setDoNotTouch 1 }

        # rows of cells about the island's place, for the legalizer
        set cells [concat $tie_insts $members]
        set width 0
        foreach inst $cells { incr width [[$inst getMaster] getWidth] }
        set row_width [expr {$width / $rows + 4 * $site_width}]
        set x0 [expr {round($x * $dbu) - $row_width / 2}]
        set y0 [expr {round($y * $dbu) - $row_height}]
        set x0 [expr {max([$core xMin], min([$core xMax] - $row_width, $x0))}]
        set y0 [expr {max([$core yMin], min([$core yMax] - $rows * $row_height, $y0))}]
        set cursor $x0
        set line 0
        foreach inst $cells {
            set cell_width [[$inst getMaster] getWidth]
            if {$cursor + $cell_width > $x0 + $row_width} {
                set cursor $x0
                incr line
            }
            $inst setLocation [expr {$cursor / $site_width * $site_width}] [expr {$y0 + $line * $row_height}]
            $inst setPlacementStatus PLACED
            incr cursor $cell_width

            # A flop under dont-touch stops the tree builder, so only the
            # others are held against the optimizer.
            if {![string match SDFH* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
        }
        incr spares [llength $members]
        incr ties [llength $tie_insts]
        incr islands
    }
    global_connect
    puts [format "spares: %d islands, %d spare cells, %d tie cells" $islands $spares $ties]
}

# Spares keep the places that the first legalization gave them.
proc lock_spare_islands {} {
    set locked 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        incr locked
    }
    puts "spares: $locked cells locked"
}
