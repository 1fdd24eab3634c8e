# =============================================================================
# metal_repair.tcl : slew repair of the routed metal change from free spares
# =============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow report.tcl]

set out_dir $::env(REPAIR_DIR)
file mkdir $out_dir

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
load_constraints
set_routing_layers -signal $flow(signal_layers)
set_wire_rc -clock -layer $flow(clock_layer)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set rules $platform/rcx_patterns.rules

# =============================================================================
# Limits of the rounds
# =============================================================================

# Thresholds at SS, in ps. A clock pin at 71.9 ps at SS read 60.9 at TT in
# run 28, so 64 at SS keeps the 60 ps clock limit at TT with margin.
set data_limit    290.0
set clock_limit    64.0
set core_slack     40.0
set near_um         8.0
set far_um         20.0
set reach_um       30.0
set rounds          6

# Registers of the change, whose loads may move off a base net
set new_registers {^(u_step_control\.replay_|u_ring_node\.u_ring_regs\.step_replays|u_bank_arbiter\.(replay|busy_before|lost_bank))}

set log [open $out_dir/repair.log w]
set record {}

# =============================================================================
# Helpers
# =============================================================================

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc drive_of {master} {
    if {[regexp {x(\d+)p(\d+)} $master -> whole part]} { return "$whole.$part" }
    if {[regexp {xp(\d+)} $master -> part]} { return "0.$part" }
    if {[regexp {x(\d+)} $master -> whole]} { return $whole }
    return 1
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Free spares: outputs with no net, every input still on a tie net
proc free_spares {} {
    set pool {}
    foreach inst [$::block getInsts] {
        if {![regexp {^spare_(s\d+)_([A-Za-z0-9]+)_(\d+)$} [$inst getName] -> island cell index]} continue
        if {![dict exists $::buffer_cells $cell] && ![dict exists $::inverter_cells $cell]} continue
        set out [output_of $inst]
        if {$out eq "" || [$out getNet] ne "NULL"} continue
        dict set pool [$inst getName] [list $island $cell [inst_xy $inst]]
    }
    return $pool
}

# A spare's input leaves its tie net, which keeps its hold on the rest
proc take_input {inst pin net} {
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
    }
    $iterm connect $net
}

# Spares that pass or invert one input while the others stay tied low: the
# pin that takes the signal, and the handicap in um of the weaker ones
set buffer_cells   {BUFx4 {A 0.0} BUFx2 {A 8.0} XOR2x1 {A 16.0}}
set inverter_cells {INVx2 A INVx1 A NOR2x1 A XNOR2x1 A AOI21x1 B}

# The best free buffer near a place: a buffer, or two inverting spares of
# one island, the second of which drives the loads
proc pick_buffer {place reach clock} {
    set best ""
    set best_score 1e9
    set islands {}
    dict for {name info} $::pool {
        lassign $info island cell xy
        if {[dict exists $::inverter_cells $cell]} {
            dict lappend islands $island [list $name $cell $xy]
        }
        if {![dict exists $::buffer_cells $cell]} continue
        if {$clock && $cell ni {BUFx4 BUFx2}} continue
        set reach_to [distance $xy $place]
        set score [expr {$reach_to + [lindex [dict get $::buffer_cells $cell] 1]}]
        if {$score < $best_score && $reach_to <= $reach} {
            set best [list $name]
            set best_score $score
        }
    }
    if {$clock} { return $best }
    dict for {island members} $islands {
        if {[llength $members] < 2} continue
        set second [lindex $members 0]
        foreach member $members {
            if {[lindex $member 1] eq "INVx2"} { set second $member }
        }
        set first ""
        foreach member $members {
            if {$member ne $second} { set first $member; break }
        }
        set xy [lindex $second 2]
        set handicap [expr {[lindex $second 1] eq "INVx2" ? 12.0 : 18.0}]
        set score [expr {[distance $xy $place] + $handicap}]
        if {$score < $best_score && [distance $xy $place] <= $reach} {
            set best [list [lindex $first 0] [lindex $second 0]]
            set best_score $score
        }
    }
    return $best
}

# Hangs a free buffer on a net and gives it a set of the net's loads
set serial 0
proc insert_buffer_for {net buffer loads} {
    global serial block
    set driven $net
    set created {}
    foreach name $buffer {
        dict unset ::pool $name
        set inst [$block findInst $name]
        regexp {^spare_s\d+_([A-Za-z0-9]+)_\d+$} $name -> cell
        if {[dict exists $::buffer_cells $cell]} {
            set pin [lindex [dict get $::buffer_cells $cell] 0]
        } else {
            set pin [dict get $::inverter_cells $cell]
        }
        incr serial
        set out_net [odb::dbNet_create $block eco_fix_$serial]
        if {[$net getSigType] eq "CLOCK"} { $out_net setSigType CLOCK }
        take_input $inst $pin $driven
        [$inst findITerm Y] connect $out_net
        lappend created [$out_net getName]
        set driven $out_net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driven
    }
    return $created
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc iterm_xy {iterm} {
    return [inst_xy [$iterm getInst]]
}

proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [iterm_xy $iterm] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Pins over a limit in a scene, as db pins
proc violators {scene file_name} {
    report_check_types -max_slew -violators -scenes $scene > $file_name
    set found {}
    set handle [open $file_name]
    while {[gets $handle line] >= 0} {
        if {![regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+ \(VIOLATED\)} $line -> name slew]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} { error "repair: no pin $name" }
        lappend found [list [sta::sta_to_db_pin $pin] $slew]
    }
    close $handle
    return $found
}

# =============================================================================
# Rounds
# =============================================================================

set pool [free_spares]
puts $log "free buffer-capable spares at start: [dict size $pool]"
set repaired_by {}

for {set round 1} {$round <= $rounds} {incr round} {
    extract_parasitics -for_timing -ext_model_file $rules
    set_max_transition $data_limit [current_design]
    set_max_transition -clock_path $clock_limit [all_clocks]
    set found [violators ss $out_dir/round_$round.rpt]
    puts $log "round $round: [llength $found] pins over $data_limit ps (data) or $clock_limit ps (clock) at SS"
    if {[llength $found] == 0} break

    # nets to mend, with their pins over
    set nets {}
    foreach item $found {
        lassign $item iterm slew
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        dict lappend nets [$net getName] $iterm
    }

    global_route -start_incremental
    set touched {}
    dict for {name pins} $nets {
        set net [$block findNet $name]
        set driver [driver_of $net]
        if {$driver eq ""} {
            puts $log "  $name: no driver in the block, left"
            continue
        }
        set driver_inst [$driver getInst]
        set driver_name [$driver_inst getName]
        set driver_xy [inst_xy $driver_inst]
        set master [[$driver_inst getMaster] getName]
        set clock [expr {[$net getSigType] eq "CLOCK" || "CLK" in [lmap pin $pins {[$pin getMTerm] getName}]}]
        set loads [loads_of $net]

        if {$clock} {
            # far flops of a clock leaf get a spare buffer of their own
            set far {}
            foreach iterm $pins {
                if {[$iterm isInputSignal]} { lappend far $iterm }
            }
            foreach iterm $loads {
                if {$iterm in $far} continue
                foreach pin $far {
                    if {[distance [iterm_xy $iterm] [iterm_xy $pin]] <= 10.0} { lappend far $iterm; break }
                }
            }
            if {[llength $far] == 0} {
                puts $log "  $name (clock): only the driver is over, left"
                continue
            }
            set place [centre $far]
            set buffer [pick_buffer $place $reach_um 1]
            if {$buffer eq ""} {
                puts $log "  $name (clock): no free buffer within $reach_um um of [format {%.1f %.1f} {*}$place], left"
                continue
            }
            set created [insert_buffer_for $net $buffer $far]
            lappend touched $name {*}$created
            lappend record [list round $round net $name kind clock buffer $buffer loads [llength $far]]
            puts $log "  $name (clock): $buffer takes [llength $far] far sinks"
            continue
        }

        # a core path with little slack is left as it is
        set slack [get_property [sta_pin $driver] slack_max]
        if {$slack < $core_slack} {
            puts $log "  $name: driver slack [format %.1f $slack] ps below $core_slack, left"
            continue
        }

        set base_net [expr {![string match spare_* $driver_name] && ![regexp $new_registers $driver_name]
                            && ![string match eco_* $name]}]
        set strong [expr {[drive_of $master] >= 4 || [dict exists $repaired_by $name]}]
        if {!$strong} {
            # a weak driver hands its far loads, or on a base net the change's
            # own loads, to a buffer beside it
            set moved {}
            foreach iterm $loads {
                set load_name [[$iterm getInst] getName]
                if {$base_net && ![string match spare_* $load_name] && ![regexp $new_registers $load_name]} continue
                if {!$base_net && [distance [iterm_xy $iterm] $driver_xy] <= $near_um} continue
                lappend moved $iterm
            }
            if {[llength $moved] == 0} { set moved $loads }
            set place $driver_xy
            set how "beside the driver"
        } else {
            # a strong or repaired driver gives its far half to a buffer among them
            set ranked [lsort -real -index 1 [lmap iterm $loads {list $iterm [distance [iterm_xy $iterm] $driver_xy]}]]
            set half [expr {[llength $ranked] / 2}]
            set moved {}
            foreach pair [lrange $ranked $half end] {
                if {[lindex $pair 1] > $far_um} { lappend moved [lindex $pair 0] }
            }
            if {[llength $moved] == 0} { set moved [lmap pair [lrange $ranked $half end] {lindex $pair 0}] }
            set place [centre $moved]
            set how "among the far loads"
        }
        set buffer [pick_buffer $place $reach_um 0]
        if {$buffer eq ""} {
            set buffer [pick_buffer $place [expr {2 * $reach_um}] 0]
        }
        if {$buffer eq ""} {
            puts $log "  $name: no free buffer near [format {%.1f %.1f} {*}$place], left"
            continue
        }
        set created [insert_buffer_for $net $buffer $moved]
        foreach new_name $created { dict set repaired_by $new_name $name }
        lappend touched $name {*}$created
        lappend record [list round $round net $name kind data driver $driver_name buffer $buffer loads [llength $moved] place $how]
        puts $log "  $name: $buffer $how takes [llength $moved] of [llength $loads] loads (driver $master, slack [format %.1f $slack] ps)"
    }

    if {[llength $touched] == 0} {
        puts $log "round $round: nothing could be mended"
        global_route -end_incremental
        break
    }
    foreach name [lsort -unique $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $out_dir/congestion_$round.rpt
    detailed_route \
        -output_drc $out_dir/drc_$round.rpt \
        -bottom_routing_layer [lindex [split $flow(signal_layers) -] 0] \
        -top_routing_layer [lindex [split $flow(signal_layers) -] 1]
    flush $log
}

# =============================================================================
# Views and reports at the sign-off limits
# =============================================================================

check_antennas -report_file $out_dir/antenna.rpt
write_db $out_dir/$flow(top).odb
write_def $out_dir/$flow(top).def
write_verilog -remove_cells {FILLER* DECAP*} $out_dir/$flow(top).v

# Data pins at the library's 320 ps at every corner, clock pins at 60 ps,
# the limit that sign-off holds at TT.
extract_parasitics -for_timing -ext_model_file $rules
set_max_transition 320 [current_design]
set_max_transition -clock_path 60 [all_clocks]
stage_reports $out_dir repair
foreach scene {ss tt ff} {
    report_check_types -max_slew -max_capacitance -violators -scenes $scene > $out_dir/limits_$scene.rpt
}

set handle [open $out_dir/repair.json w]
puts $handle "\["
set items {}
foreach item $record {
    set fields {}
    dict for {key value} $item {
        lappend fields "\"$key\": \"[string map {\\ \\\\ \" \\\"} $value]\""
    }
    lappend items "  {[join $fields {, }]}"
}
puts $handle [join $items ",\n"]
puts $handle "\]"
close $handle
close $log
