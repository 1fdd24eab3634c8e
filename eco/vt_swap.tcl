# =============================================================================
# vt_swap.tcl : threshold swaps on the routed block for leakage
# =============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow report.tcl]

set out_dir $::env(ECO_DIR)
file mkdir $out_dir

# =============================================================================
# Settings
# =============================================================================

set eco(shift_sdc)        constraints/lbm_engine.shift.sdc

# Least slack after a swap, in ps, for every endpoint that had more before.
# Sign-off must still read the closed layout's setup goal of +26.2 ps at SS
# and hold met at every corner. On release 1.5.1 this timing read setup at
# most 2.59 ps above sign-off's and hold at most 4.04 ps above it, on every
# endpoint under 60 ps (run 41, make eco-slack-compare), and each margin
# holds that difference and the tolerance. The setup difference lies on the
# stream port's input paths, whose budgets each timer places at a reference
# register of its own; elsewhere it is at most 0.24 ps.
set eco(setup_margin)     29.1
set eco(hold_margin)      4.3
# A derivative's layout has margins of its own, measured the same way.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source [file join [file dirname [info script]] .. flow variants $::env(FLOW_VARIANT)_eco.tcl]
}
# Slews carried from cells two or more steps off a path, and clock pin loads
# higher in the tree, move an endpoint by up to about 0.2 ps, which no path
# search names.
set eco(tolerance)        0.25

# least slack of slew and capacitance, as a share of the limit
set eco(limit_margin)     0.10
# A driver is swapped only while its slew is below this share of the limit.
# RVT slews up to 1.43 times SLVT at SS (make corner-ratio), so a driver
# under 0.9 / 1.43 of the limit keeps the limit margin after both steps.
set eco(slew_share)       0.62

# Least setup and hold slack, in ps, with which a register is swapped. Port
# registers are timed against the chip's budgets at every corner by the
# constraints and need no more than the margins. The SRAM models are typical
# only under a 10% derate, and cells here run up to 1.48 times their TT
# delay at SS and down to 0.72 at FF (make corner-ratio), so the 218 ps read
# output could come 83 ps later and 40 ps earlier than sign-off times it.
set eco(guard)            [dict create \
                              port [list $eco(setup_margin) $eco(hold_margin)] \
                              sram [list [expr {$eco(setup_margin) + 83.0}] [expr {$eco(hold_margin) + 40.0}]]]

# Each step swaps one flavour for the next slower one. A cell is tried once
# its slack exceeds the setup margin by the first value below, in ps, and
# the later ones follow in turn.
set eco(steps)            {SL L  L R}
set eco(thresholds)       {400 250 160 100 60 35 20 10 5 2 0.5}
set eco(batch)            1000
set eco(least_batch)      60
set eco(repair_rounds)    12

# Whether a port or SRAM register lacks the slack of its guard
proc guarded {role setup hold} {
    if {$role eq ""} { return 0 }
    lassign [dict get $::eco(guard) $role] least_setup least_hold
    return [expr {$setup eq "INF" || $setup < $least_setup || $hold eq "INF" || $hold < $least_hold}]
}

# =============================================================================
# Design and modes
# =============================================================================

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1

# The wires come from OpenROAD's extraction of the closed layout, which
# sign-off also uses. The layout tool's own extraction gave loads about 2%
# higher and read setup up to 27 ps (median 10 ps) below sign-off (run 33).
# The port budgets count from the mean clock arrival when the constraints
# are read, so the wires are read before them, and again after them for the
# port nets whose loads the constraints set.
read_spef $::env(ECO_SPEF)

# The functional mode takes the corners of the setup. Shift gets the same
# corners as scenes of its own.
read_sdc -mode func $flow(func_sdc)

set kit_corners {ss SS ff FF}
set corner_tags [lmap {corner kit_corner} $kit_corners {string cat *_ $kit_corner _*}]
set library_names [lmap library [get_libs *] {get_name $library}]
set shared_libraries {}
foreach name $library_names {
    set tagged 0
    foreach tag $corner_tags {
        if {[string match $tag $name]} { set tagged 1 }
    }
    if {!$tagged} { lappend shared_libraries $name }
}

set_mode shift
foreach {corner kit_corner} $kit_corners {
    set libraries [concat [lsearch -all -inline $library_names *_${kit_corner}_*] $shared_libraries]
    define_scene shift_$corner -mode shift -liberty $libraries
}
read_sdc -mode shift $eco(shift_sdc)
set_mode func

set scenes [lmap scene [sta::scenes] {$scene name}]

read_spef $::env(ECO_SPEF)

# =============================================================================
# Timing figures
# =============================================================================

proc scene_slacks {} {
    set figures {}
    foreach scene [sta::scenes] {
        dict set figures [$scene name] [list \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    return $figures
}

# Endpoints under a slack, in ps, with their slack and the pins of the path.
proc endpoints_under {side limit} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $side -scenes $::scenes \
                          -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_full_name [$path_end pin]]
        set slack [get_property $path_end slack]
        if {[dict exists $found $pin] && [lindex [dict get $found $pin] 0] <= $slack} continue
        dict set found $pin [list $slack [$path_end path] [$path_end pin]]
    }
    return $found
}

proc limit_ratios {} {
    return [list \
        slew        [sta::max_slew_check_slack_limit] \
        capacitance [sta::max_capacitance_check_slack_limit]]
}

proc limit_counts {} {
    return [list \
        slew        [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout      [sta::max_fanout_violation_count]]
}

# =============================================================================
# Twins of the same footprint
# =============================================================================

proc master_vt {name} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        return $vt
    }
    return ""
}

proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [$mterm getIoType] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

proc dont_use {name} {
    foreach pattern $::flow(dont_use) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# The master of the other flavour, if its size, site and pins are exactly
# those of this one, so that neither the placement nor the wires change.
proc twin {master vt} {
    global twins
    set key [list [$master getName] $vt]
    if {[info exists twins($key)]} {
        return $twins($key)
    }
    set twins($key) ""
    set name [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] _ASAP7_75t_$vt]
    set other [[ord::get_db] findMaster $name]
    if {$other eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
        return ""
    }
    if {[dont_use $name] && ![dont_use [$master getName]]} {
        return ""
    }
    if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]
        || [[$other getSite] getName] ne [[$master getSite] getName]
        || [pin_shapes $other] ne [pin_shapes $master]} {
        return ""
    }
    set twins($key) $other
    return $other
}

# =============================================================================
# Cells and their slack
# =============================================================================

# Logic cells and ties, without macros, taps, fill and decap
proc logic_master {master} {
    return [expr {![$master isBlock] && [string match CORE* [$master getType]]
                  && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
}

proc vt_table {} {
    set counts [dict create SL 0 L 0 R 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![logic_master $master]} continue
        set vt [master_vt [$master getName]]
        if {$vt ne ""} { dict incr counts $vt }
    }
    return $counts
}

# Worst setup and hold slack over the signal pins of a cell, in ps.
proc cell_slack {cell} {
    set setup INF
    set hold INF
    foreach pin [get_pins -of_objects $cell] {
        set value [get_property $pin slack_max]
        if {$value ne "INF" && ($setup eq "INF" || $value < $setup)} { set setup $value }
        set value [get_property $pin slack_min]
        if {$value ne "INF" && ($hold eq "INF" || $value < $hold)} { set hold $value }
    }
    return [list $setup $hold]
}

proc output_pins {cell} {
    return [get_pins -quiet -of_objects $cell -filter "direction == output"]
}

# Highest slew on the nets that a cell drives, as a share of the limit.
proc drive_share {cell} {
    set limit [sta::max_slew_check_limit]
    set worst 0.0
    foreach pin [output_pins $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net] {
            set slew [get_property $load slew_max]
            if {$slew ne "INF"} { set worst [expr {max($worst, $slew / $limit)}] }
        }
    }
    return $worst
}

# =============================================================================
# Cells held back
# =============================================================================

# Registers that meet the ports, found from the ports, and those that meet
# the SRAM pins, found from the macros. A port that is an input drives into
# the block, a macro pin that is an output does.
proc boundary_registers {pins driving} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin direction] eq $driving} {
            set cells [get_fanout -from $pin -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $pin -startpoints_only -only_cells]
        }
        foreach cell $cells {
            if {[get_full_name $cell] eq "" || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
            dict set found [get_full_name $cell] 1
        }
    }
    return $found
}

set clock_sources {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        dict set clock_sources [get_full_name $source] 1
    }
}
set port_pins {}
foreach port [get_ports *] {
    if {![dict exists $clock_sources [get_full_name $port]]} { lappend port_pins $port }
}
set port_registers [boundary_registers $port_pins input]

set macro_pins {}
foreach cell [sta::network_leaf_instances] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin direction] in {input output} && ![sta::is_clock $pin]} {
            lappend macro_pins $pin
        }
    }
}
set macro_registers [boundary_registers $macro_pins output]

# Every logic cell with a flavour is sorted into a reason to leave it or
# into the candidates, which start out at their own flavour.
set candidates {}
set held {}
foreach cell [sta::network_leaf_instances] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {![logic_master $master]} continue
    set vt [master_vt [$master getName]]
    if {$vt eq "" || $vt eq "R"} continue
    set name [get_full_name $cell]

    set outputs [output_pins $cell]
    set clock_cell 0
    foreach pin $outputs {
        if {[sta::is_clock $pin]} { set clock_cell 1 }
    }
    set timed 0
    foreach pin $outputs {
        if {[get_property $pin slack_max] ne "INF"} { set timed 1 }
    }
    set role ""
    if {[dict exists $port_registers $name]} {
        set role port
    } elseif {[dict exists $macro_registers $name]} {
        set role sram
    }

    if {$clock_cell} {
        dict lappend held clock_tree [list $name $vt]
    } elseif {[$inst isDoNotTouch]} {
        dict lappend held dont_touch [list $name $vt]
    } elseif {!$timed} {
        dict lappend held untimed [list $name $vt]
    } elseif {[twin $master [expr {$vt eq "SL" ? "L" : "R"}]] eq ""} {
        dict lappend held no_twin [list $name $vt]
    } else {
        dict set candidates $name [dict create cell $cell inst $inst vt $vt from $vt role $role]
    }
}

# =============================================================================
# Before
# =============================================================================

set before_slacks [scene_slacks]
set before_ratios [limit_ratios]
set before_counts [limit_counts]
set before_vt     [vt_table]

# Endpoints under a margin may lose only the tolerance and never fall under
# the worst slack of the closed layout. Setup above the margin is given to
# the swaps down to it, and the hold margin is raised to the closed layout's
# worst hold where that lies above it.
set worst_setup [tcl::mathfunc::min {*}[lmap {scene slacks} $before_slacks {lindex $slacks 0}]]
set worst_hold  [tcl::mathfunc::min {*}[lmap {scene slacks} $before_slacks {lindex $slacks 1}]]
set eco(hold_margin)  [expr {max($eco(hold_margin), $worst_hold + $eco(tolerance))}]

set setup_floor {}
dict for {pin found} [endpoints_under max $eco(setup_margin)] {
    dict set setup_floor $pin [lindex $found 0]
}
set hold_floor {}
dict for {pin found} [endpoints_under min $eco(hold_margin)] {
    dict set hold_floor $pin [lindex $found 0]
}
set ratio_floor {}
dict for {kind ratio} $before_ratios {
    dict set ratio_floor $kind [expr {min($ratio, $eco(limit_margin))}]
}

puts [format "eco before: setup %.1f hold %.1f ps, %d candidates, margins %.2f and %.2f ps with %d and %d endpoints under them" \
    $worst_setup $worst_hold [dict size $candidates] $eco(setup_margin) $eco(hold_margin) \
    [dict size $setup_floor] [dict size $hold_floor]]

# On a finished ECO, ECO_PROBE names a table of what holds each cell left
# at SLVT or LVT, and ECO_ENDPOINTS one of the endpoint slacks that this
# timing reads. Nothing is swapped.
if {[info exists ::env(ECO_PROBE)]} {
    source [file join [file dirname [info script]] leakage_reasons.tcl]
    exit
}
if {[info exists ::env(ECO_ENDPOINTS)]} {
    source [file join [file dirname [info script]] endpoint_slack.tcl]
    exit
}

# =============================================================================
# Swaps
# =============================================================================

proc swap {name vt} {
    global candidates
    set inst [dict get $candidates $name inst]
    set master [twin [$inst getMaster] $vt]
    if {$master eq "" || ![$inst swapMaster $master]} {
        error "vt_swap: $name cannot take [[$inst getMaster] getName] in flavour $vt"
    }
    dict set candidates $name vt $vt
}

# Cells clocked from the same nets as the registers at both ends of a path.
# Their clock pin loads move the clock edges of the path.
proc clock_neighbours {end_pin path_pins} {
    set clock_pins {}
    if {![$end_pin is_top_level_port]} {
        set clock_pins [get_pins -quiet -of_objects [$end_pin instance] -filter "is_register_clock == 1"]
    }
    foreach pin $path_pins {
        if {[get_property $pin is_register_clock]} { lappend clock_pins $pin }
    }
    set names {}
    foreach pin $clock_pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net] {
            if {![$load is_top_level_port]} { lappend names [get_full_name [$load instance]] }
        }
    }
    return [lsort -unique $names]
}

# Drivers of the other inputs of the cells on a path. The timer carries the
# worst slew of all arcs to an output, so a slow side input slows the path.
proc side_drivers {path_pins} {
    set names {}
    set cells {}
    foreach pin $path_pins {
        if {![$pin is_top_level_port]} { dict set cells [get_full_name [$pin instance]] [$pin instance] }
    }
    dict for {_ cell} $cells {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                if {![$driver is_top_level_port]} { lappend names [get_full_name [$driver instance]] }
            }
        }
    }
    return [lsort -unique $names]
}

# Endpoints that now break their floor: side, missing ps, the cells on the
# path and those that drive its side inputs, and the registers that share its
# clock nets.
proc broken_paths {} {
    global eco setup_floor hold_floor worst_setup worst_hold
    set broken {}
    foreach {side margin floors worst} [list max $eco(setup_margin) $setup_floor $worst_setup \
                                             min $eco(hold_margin) $hold_floor $worst_hold] {
        dict for {pin found} [endpoints_under $side $margin] {
            lassign $found slack path end_pin
            set floor [expr {$margin - $eco(tolerance)}]
            if {[dict exists $floors $pin]} {
                set floor [expr {max([dict get $floors $pin] - $eco(tolerance), $worst - 0.01)}]
            }
            if {$slack < $floor} {
                set path_pins [$path pins]
                set cells [lsort -unique [lmap path_pin $path_pins {
                    if {[$path_pin is_top_level_port]} continue
                    get_full_name [$path_pin instance]
                }]]
                lappend broken [list $side [expr {$floor - $slack}] \
                    [concat $cells [side_drivers $path_pins]] \
                    [clock_neighbours $end_pin $path_pins] $end_pin]
            }
        }
    }
    return $broken
}

proc limits_broken {} {
    global ratio_floor before_counts
    dict for {kind ratio} [limit_ratios] {
        if {$ratio < [dict get $ratio_floor $kind]} { return 1 }
    }
    dict for {kind count} [limit_counts] {
        if {$count > [dict get $before_counts $kind]} { return 1 }
    }
    return 0
}

# Delay through a cell, in ps: latest output arrival less the latest arrival
# at the clock pins of a register, or at the inputs of other cells.
proc cell_delay {cell} {
    set inputs [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $inputs] == 0} {
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    }
    set latest_in ""
    foreach pin $inputs {
        set arrival [get_property $pin arrival_max]
        if {$arrival ne "INF" && $arrival ne "-INF" && ($latest_in eq "" || $arrival > $latest_in)} {
            set latest_in $arrival
        }
    }
    set latest_out ""
    foreach pin [output_pins $cell] {
        set arrival [get_property $pin arrival_max]
        if {$arrival ne "INF" && $arrival ne "-INF" && ($latest_out eq "" || $arrival > $latest_out)} {
            set latest_out $arrival
        }
    }
    if {$latest_in eq "" || $latest_out eq ""} {
        return 0.0
    }
    return [expr {$latest_out - $latest_in}]
}

# Swaps a batch, then takes back its worst offenders round by round until
# every endpoint keeps its floor and the limits hold. Returns the cells taken
# back. A batch that the rounds cannot mend is taken back whole, and
# batch_failed tells so.
proc swap_batch {batch from to} {
    global eco candidates
    set ::batch_failed 0
    set added [dict create]
    foreach name $batch {
        dict set added $name [cell_delay [dict get $candidates $name cell]]
    }
    foreach name $batch {
        swap $name $to
    }
    set live [dict create]
    foreach name $batch {
        set cell [dict get $candidates $name cell]
        dict set live $name [expr {[cell_delay $cell] - [dict get $added $name]}]
    }
    set undone {}

    for {set round 0} {$round < $eco(repair_rounds)} {incr round} {
        set broken [broken_paths]
        set limits [limits_broken]
        if {[llength $broken] == 0 && !$limits} {
            return $undone
        }

        # The first rounds take back the swaps on and beside a path that
        # added most delay until the missing slack is covered, then the
        # registers on its clock nets. Hold breaks take back all of these.
        # Later rounds take back every swap in the fan-in of the endpoint,
        # and a slew near its limit takes back its driver.
        set offenders [dict create]
        set thorough [expr {$round >= $eco(repair_rounds) / 3}]
        foreach path $broken {
            lassign $path side missing names neighbours end
            set on_path {}
            foreach name [lsort -unique $names] {
                if {![dict exists $live $name]} continue
                if {[dict exists $offenders $name]} {
                    set missing [expr {$missing - max(0.0, [dict get $live $name])}]
                } else {
                    lappend on_path [list $name [dict get $live $name]]
                }
            }
            foreach item [lsort -real -decreasing -index 1 $on_path] {
                lassign $item name delay
                if {$side eq "max" && $missing <= 0.0 && !$thorough} break
                dict set offenders $name 1
                set missing [expr {$missing - max(0.0, $delay)}]
            }
            if {$missing > 0.0 || $side eq "min" || $thorough} {
                foreach name $neighbours {
                    if {[dict exists $live $name]} { dict set offenders $name 1 }
                }
            }
            if {$thorough} {
                foreach cell [get_fanin -to $end -only_cells] {
                    set name [get_full_name $cell]
                    if {[dict exists $live $name]} { dict set offenders $name 1 }
                }
            }
        }
        if {$limits} {
            set limit_share [expr {1.0 - $eco(limit_margin)}]
            dict for {name _} $live {
                if {[drive_share [dict get $candidates $name cell]] > $limit_share} {
                    dict set offenders $name 1
                }
            }
        }
        if {[dict size $offenders] == 0} break
        dict for {name _} $offenders {
            swap $name $from
            dict unset live $name
            lappend undone $name
        }
    }

    # A break that the rounds could not mend takes back the whole batch.
    set broken [broken_paths]
    if {[llength $broken] > 0 || [limits_broken]} {
        set ::batch_failed 1
        foreach path [lrange $broken 0 4] {
            lassign $path side missing names neighbours end
            set near [llength [lmap name $names {if {![dict exists $live $name]} continue; set name}]]
            puts $::log [format "  batch taken back: %s %s %.2f ps under its floor, %d swaps on or beside the path" \
                [get_full_name $end] $side $missing $near]
        }
        dict for {name _} $live {
            swap $name $from
            lappend undone $name
        }
    }
    return $undone
}

# Swaps the cells of one flavour that have the slack, in batches, until
# none is left to try. Cells refused here are tried again at the next
# threshold, with fewer neighbours in the same batch. A batch taken back
# whole is tried again at half the size.
proc sweep {from to threshold batch_size} {
    global eco candidates log
    set refused [dict create]
    set largest $batch_size
    while 1 {
        set ready {}
        dict for {name record} $candidates {
            if {[dict get $record vt] ne $from || [dict exists $refused $name]} continue
            set cell [dict get $record cell]
            lassign [cell_slack $cell] setup hold
            if {$setup eq "INF" || $setup < $threshold} continue
            if {[guarded [dict get $record role] $setup $hold]} continue
            if {[twin [[dict get $record inst] getMaster] $to] eq ""} continue
            if {[drive_share $cell] > $eco(slew_share)} continue
            lappend ready [list $name $setup]
        }
        if {[llength $ready] == 0} break
        set ready [lsort -real -decreasing -index 1 $ready]
        set batch [lmap item [lrange $ready 0 [expr {$batch_size - 1}]] {lindex $item 0}]
        set undone [swap_batch $batch $from $to]
        if {$::batch_failed && $batch_size > $eco(least_batch)} {
            set batch_size [expr {max($eco(least_batch), $batch_size / 2)}]
        } else {
            foreach name $undone {
                dict set refused $name 1
            }
            if {!$::batch_failed} {
                set batch_size [expr {min($largest, $batch_size * 2)}]
            }
        }
        set slack [stage_slack]
        puts $log [format "%-2s to %-2s at %5.1f ps: %5d tried, %5d kept, setup %.1f hold %.1f" \
            $from $to $threshold [llength $batch] [expr {[llength $batch] - [llength $undone]}] \
            [dict get $slack wns] [dict get $slack hold]]
        flush $log
    }
}

# The large batches of the thresholds take back whole fan-in cones when a
# path breaks. A last sweep in small batches picks up what they refused.
set log [open $out_dir/swaps.log w]
foreach {from to} $eco(steps) {
    foreach threshold $eco(thresholds) {
        sweep $from $to [expr {$eco(setup_margin) + $threshold}] $eco(batch)
    }
    sweep $from $to [expr {$eco(setup_margin) + [lindex $eco(thresholds) end]}] $eco(least_batch)
}
close $log

# =============================================================================
# Views
# =============================================================================

write_db $out_dir/$flow(top).odb
write_def $out_dir/$flow(top).def
write_verilog -remove_cells {FILLER* DECAP*} $out_dir/$flow(top).v

# =============================================================================
# Reports
# =============================================================================

set after_slacks [scene_slacks]
set after_ratios [limit_ratios]
set after_counts [limit_counts]
set after_vt     [vt_table]

set table [open $out_dir/swaps.tsv w]
puts $table "instance\tfrom\tto"
dict for {name record} $candidates {
    if {[dict get $record vt] ne [dict get $record from]} {
        puts $table "$name\t[dict get $record from]\t[dict get $record vt]"
    }
}
close $table

set report [open $out_dir/eco.rpt w]
puts $report "Cells by flavour"
puts $report [format "  %-8s %8s %8s %8s %8s" flavour before share after share]
set total_before [tcl::mathop::+ {*}[dict values $before_vt]]
set total_after  [tcl::mathop::+ {*}[dict values $after_vt]]
foreach {vt label} {SL SLVT L LVT R RVT} {
    puts $report [format "  %-8s %8d %7.2f%% %8d %7.2f%%" $label \
        [dict get $before_vt $vt] [expr {100.0 * [dict get $before_vt $vt] / $total_before}] \
        [dict get $after_vt $vt] [expr {100.0 * [dict get $after_vt $vt] / $total_after}]]
}
puts $report [format "  %-8s %8d %8s %8d" all $total_before "" $total_after]

puts $report "\nWorst slack by scene, in ps"
puts $report [format "  %-10s %9s %9s %9s %9s" scene "setup" "" "hold" ""]
puts $report [format "  %-10s %9s %9s %9s %9s" "" before after before after]
foreach scene $scenes {
    lassign [dict get $before_slacks $scene] setup_before hold_before
    lassign [dict get $after_slacks $scene] setup_after hold_after
    puts $report [format "  %-10s %9.1f %9.1f %9.1f %9.1f" $scene $setup_before $setup_after $hold_before $hold_after]
}

puts $report "\nLimits, least slack as a share of the limit, and pins over it"
foreach kind {slew capacitance} {
    puts $report [format "  %-12s %6.3f %6.3f   over %d %d" $kind \
        [dict get $before_ratios $kind] [dict get $after_ratios $kind] \
        [dict get $before_counts $kind] [dict get $after_counts $kind]]
}
puts $report [format "  %-12s %6s %6s   over %d %d" fanout "" "" \
    [dict get $before_counts fanout] [dict get $after_counts fanout]]

proc ps {value} {
    if {$value eq "INF"} { return $value }
    return [format %.1f $value]
}

# Cells that kept a fast flavour, by reason
set kept {}
dict for {name record} $candidates {
    if {[dict get $record vt] eq "R"} continue
    lassign [cell_slack [dict get $record cell]] setup hold
    set role [dict get $record role]
    if {[guarded $role $setup $hold]} {
        dict lappend kept ${role}_register [list $name [dict get $record vt] $setup $hold]
    } else {
        dict lappend kept slack [list $name [dict get $record vt] $setup $hold]
    }
}
set reasons {
    clock_tree    "clock tree buffers, inverters and gates, left as built"
    dont_touch    "cells marked dont_touch"
    untimed       "cells with no timed output, such as ties and the scan enable tree under case analysis"
    no_twin       "cells with no slower flavour of the same footprint"
    port_register "port registers under the guard slack"
    sram_register "SRAM interface registers under the guard slack"
    slack         "cells whose slack allowed no further swap"
}
puts $report "\nCells left at SLVT or LVT"
set detail [open $out_dir/left_alone.tsv w]
puts $detail "instance\treason\tflavour\tsetup_ps\thold_ps"
foreach {reason text} $reasons {
    set names {}
    if {[dict exists $held $reason]} {
        foreach item [dict get $held $reason] {
            lassign $item name vt
            lappend names $name
            puts $detail "$name\t$reason\t$vt\t\t"
        }
    }
    if {[dict exists $kept $reason]} {
        foreach item [dict get $kept $reason] {
            lassign $item name vt setup hold
            lappend names $name
            puts $detail [join [list $name $reason $vt [ps $setup] [ps $hold]] \t]
        }
    }
    puts $report [format "  %-14s %6d  %s" $reason [llength $names] $text]
}
close $detail
puts $report "\nPort and SRAM registers, swapped only with the setup and hold slack of their guard, in ps"
puts $report [format "  %-8s %6s %8s %8s %6s %7s %7s" registers found "SL or L" swapped left setup hold]
foreach {role registers} [list port $port_registers sram $macro_registers] {
    set fast 0
    set swapped 0
    dict for {name record} $candidates {
        if {[dict get $record role] ne $role} continue
        incr fast
        if {[dict get $record vt] ne [dict get $record from]} { incr swapped }
    }
    lassign [dict get $eco(guard) $role] least_setup least_hold
    puts $report [format "  %-8s %6d %8d %8d %6d %7.1f %7.1f" $role [dict size $registers] $fast $swapped \
        [expr {$fast - $swapped}] $least_setup $least_hold]
}
close $report

stage_reports $out_dir eco
