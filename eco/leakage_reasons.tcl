# =============================================================================
# leakage_reasons.tcl : what holds each fast cell off RVT
# =============================================================================

# Sourced by vt_swap.tcl on a finished ECO, after its cells are sorted and
# its floors set. Each cell left at SLVT or LVT is taken to its RVT twin
# alone, timed, and put back, so the database leaves unchanged.

set probe_file $::env(ECO_PROBE)
set table [open $probe_file.new w]
puts $table [join {instance master flavour role reason setup_ps hold_ps share setup_rvt_ps hold_rvt_ps share_rvt} \t]

proc value {figure} {
    if {$figure eq "INF" || $figure eq ""} { return $figure }
    return [format %.2f $figure]
}

# =============================================================================
# Cells that no step tries
# =============================================================================

foreach reason {clock_tree dont_touch untimed no_twin} {
    if {![dict exists $held $reason]} continue
    foreach item [dict get $held $reason] {
        lassign $item name vt
        set master [[[ord::get_db_block] findInst $name] getMaster]
        puts $table [join [list $name [$master getName] $vt "" $reason "" "" "" "" "" ""] \t]
    }
}

# =============================================================================
# Candidates left fast
# =============================================================================

set setup_start [expr {$eco(setup_margin) + [lindex $eco(thresholds) end]}]
set limit_share [expr {1.0 - $eco(limit_margin)}]
set probed 0

dict for {name record} $candidates {
    set vt [dict get $record vt]
    if {$vt eq "R"} continue
    set cell [dict get $record cell]
    set inst [dict get $record inst]
    set role [dict get $record role]
    set master [$inst getMaster]

    lassign [cell_slack $cell] setup hold
    set share [drive_share $cell]

    # alone at RVT
    set rvt [twin $master R]
    set setup_rvt ""
    set hold_rvt ""
    set share_rvt ""
    if {$rvt ne ""} {
        if {![$inst swapMaster $rvt]} { error "leakage_reasons: $name cannot take [$rvt getName]" }
        lassign [cell_slack $cell] setup_rvt hold_rvt
        set share_rvt [drive_share $cell]
        if {![$inst swapMaster $master]} { error "leakage_reasons: $name cannot take back [$master getName]" }
    }
    incr probed

    set setup_floor_cell [expr {min($eco(setup_margin), $setup eq "INF" ? $eco(setup_margin) : $setup) - $eco(tolerance)}]
    set hold_floor_cell  [expr {min($eco(hold_margin), $hold eq "INF" ? $eco(hold_margin) : $hold) - $eco(tolerance)}]

    # The first reason that applies, in the order the sweep meets them
    if {[guarded $role $setup $hold]} {
        set reason guard_$role
    } elseif {$share > $eco(slew_share)} {
        set reason slew_share
    } elseif {$rvt eq ""} {
        set reason no_rvt_twin
    } elseif {$setup_rvt ne "INF" && $setup_rvt < 0.0} {
        set reason setup
    } elseif {$setup_rvt ne "INF" && $setup_rvt < $setup_floor_cell} {
        set reason setup_margin
    } elseif {$hold_rvt ne "INF" && $hold_rvt < 0.0} {
        set reason hold
    } elseif {$hold_rvt ne "INF" && $hold_rvt < $hold_floor_cell} {
        set reason hold_margin
    } elseif {$share_rvt > $limit_share} {
        set reason limit_margin
    } elseif {$setup < $setup_start} {
        set reason last_threshold
    } else {
        set reason batch
    }
    puts $table [join [list $name [$master getName] $vt $role $reason [value $setup] [value $hold] \
        [value $share] [value $setup_rvt] [value $hold_rvt] [value $share_rvt]] \t]
    if {$probed % 1000 == 0} {
        puts "leakage_reasons: $probed cells probed"
        flush stdout
    }
}
close $table

# The database must leave as it came
set after_vt [vt_table]
if {$after_vt ne $before_vt} {
    error "leakage_reasons: flavours moved from $before_vt to $after_vt"
}
file rename -force $probe_file.new $probe_file
puts [format "leakage_reasons: %d cells probed, setup margin %.2f ps from %.2f ps, hold margin %.2f ps" \
    $probed $eco(setup_margin) $setup_start $eco(hold_margin)]
