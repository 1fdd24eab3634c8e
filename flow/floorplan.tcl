# =============================================================================
# floorplan.tcl : outline, macros, keep-out, pins and taps
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir

read_verilog $::env(NETLIST)
link_design $flow(top)
load_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# =============================================================================
# Outline
# =============================================================================

# The outline is frozen. The cell, scan growth and macro area of this
# netlist are reported against it, so a change of the netlist shows as a
# change of utilization and never moves the die.
set cell_area  0.0
set macro_area 0.0
set swap_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set swap_area [expr {$swap_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    }
}

foreach lib [$db getLibs] {
    set site [$lib findSite $flow(site)]
    if {$site ne "NULL"} break
}
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]

lassign $flow(die_size) die_width die_height
lassign $flow(core_box) core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set sites       [expr {$core_width / $site_width}]
set rows        [expr {$core_height / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    error "floorplan: core $core_width x $core_height um is off the site grid"
}
set utilization [expr {100.0 * ($cell_area + $swap_area + $macro_area) / ($core_width * $core_height)}]

puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" \
    $cell_area $swap_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, aspect %.4f" \
    $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: core %.3f x %.3f um, %d rows of %d sites, utilization %.2f%% before taps" \
    $core_width $core_height [expr {round($rows)}] [expr {round($sites)}] $utilization]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area $flow(core_box) \
    -site $flow(site)
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $flow(signal_layers)

# =============================================================================
# Macros
# =============================================================================

# Each macro has its pins on M4 along the west edge in R0. MY turns them to
# the east, so a pair of MY and R0 faces a shared pin channel.
proc find_macro {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set name [string map {\\ ""} [$inst getName]]
        if {[string match $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master_name match $pattern"
    }
    return [lindex $found 0]
}

proc put_macro {inst x y orient} {
    set x [format %.3f $x]
    set y [format %.3f $y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

proc on_sites {x} {
    global site_width core_x0
    return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}

# Every macro has its pins on M4 at a track of the pitch from its origin, so
# it is placed on a multiple of the pitch. The centre macros also keep to
# the rows, on the common grid of both.
set m4_grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [um [lindex [$m4_grid getGridPatternY 0] 2]]

proc down_to_tracks {y} {
    global m4_pitch
    return [expr {floor($y / $m4_pitch + 1e-6) * $m4_pitch}]
}

proc on_rows_and_tracks {y} {
    global row_height core_y0 m4_pitch
    set step [expr {$row_height * $m4_pitch / [gcd_um $row_height $m4_pitch]}]
    return [expr {$core_y0 + round(($y - $core_y0) / $step) * $step}]
}

proc gcd_um {a b} {
    set a [expr {round($a * 1000)}]
    set b [expr {round($b * 1000)}]
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return [expr {$a / 1000.0}]
}

set nbr_master  [$db findMaster fakeram_256x128]
set bank_master [$db findMaster fakeram_256x64]
set nbr_width   [um [$nbr_master getWidth]]
set nbr_height  [um [$nbr_master getHeight]]
set bank_width  [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# neighbor macros in the west centre, facing the index fetch channel
set nbr_y  [on_rows_and_tracks [expr {$core_y0 + ($core_height - $nbr_height) / 2}]]
set nbr0_x [on_sites [expr {$core_x0 + $flow(stream_strip)}]]
set nbr1_x [expr {$nbr0_x + $nbr_width + $flow(nbr_channel)}]
put_macro [find_macro fakeram_256x128 *u_nbr_bank_0.u_sram] $nbr0_x $nbr_y MY
put_macro [find_macro fakeram_256x128 *u_nbr_bank_1.u_sram] $nbr1_x $nbr_y R0

# population banks in facing pairs, north row against the core top and
# south row flush with its bottom, so that their channels open on the centre
set pair_width [expr {2 * $bank_width + $flow(bank_channel)}]
set pair_x0 [on_sites [expr {$nbr1_x + $nbr_width + $flow(nbr_to_banks)}]]
set north_y [down_to_tracks [expr {$core_y1 - $bank_height}]]
set south_y $core_y0
foreach {bank row pair side} {
    0 north 0 west  1 north 0 east  2 north 1 west  3 north 1 east
    4 south 0 west  5 south 0 east  6 south 1 west  7 south 1 east
} {
    set x [expr {$pair_x0 + $pair * $pair_width}]
    set orient MY
    if {$side eq "east"} {
        set x [expr {$x + $bank_width + $flow(bank_channel)}]
        set orient R0
    }
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    put_macro [find_macro fakeram_256x64 "g_bank\\\[$bank\\\].u_pop_bank.u_sram"] $x $y $orient
}

set banks_x1 [expr {$pair_x0 + 2 * $pair_width}]
lassign $flow(keepout) keepout_width keepout_height
if {$banks_x1 > $die_width - $keepout_width} {
    error "floorplan: banks end at $banks_x1 um, inside the keep-out"
}

# =============================================================================
# Keep-out
# =============================================================================

# No cells and no wires on M1 to M4 in the north-east corner of the die, for
# the cluster's process monitor and thermal sensor.
set keepout_x0 [expr {$die_width - $keepout_width}]
set keepout_y0 [expr {$die_height - $keepout_height}]
create_blockage -region [list $keepout_x0 $keepout_y0 $die_width $die_height]
foreach layer_name $flow(keepout_layers) {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer \
        [dbu $keepout_x0] [dbu $keepout_y0] [dbu $die_width] [dbu $die_height]
}

# Rows are cut back to the keep-out, so that no rail or tap enters it.
set cut_x [expr {floor(($keepout_x0 - $core_x0) / $site_width) * $site_width + $core_x0}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] <= $keepout_y0 || [um [$box xMax]] <= $keepout_x0} continue
    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set count  [expr {round(($cut_x - [um [lindex $origin 0]]) / $site_width)}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $count [$site getWidth]
}

# =============================================================================
# Pins
# =============================================================================

proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $found]
}

# Spreads the ports evenly over one stretch of an edge, in the order given.
proc spread_pins {names layer edge from to} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# streams and core clock on the west edge, stream in below and out above
set west_mid [expr {$die_height / 2}]
spread_pins [ports_matching {s_axis_*}] $flow(pin_layer_west) west $core_y0 [expr {$west_mid - 2}]
spread_pins {clk rst_n} $flow(pin_layer_west) west [expr {$west_mid - 2}] [expr {$west_mid + 2}]
spread_pins [ports_matching {m_axis_*}] $flow(pin_layer_west) west [expr {$west_mid + 2}] $core_y1

# ring in the west part of the south edge, scan in the east part
lassign $flow(ring_pin_span) from to
spread_pins [ports_matching {ring_*}] $flow(pin_layer_south) south \
    [expr {$from * $die_width}] [expr {$to * $die_width}]
lassign $flow(scan_pin_span) from to
spread_pins [ports_matching {scan_*}] $flow(pin_layer_south) south \
    [expr {$from * $die_width}] [expr {$to * $die_width}]

# =============================================================================
# Taps
# =============================================================================

# The tap cell is also the endcap, so every row piece beside a macro, however
# short, starts and ends on a tap.
lassign $flow(macro_halo) halo_x halo_y
tapcell \
    -distance       $flow(tap_distance) \
    -tapcell_master $flow(tap_cell) \
    -endcap_master  $flow(tap_cell) \
    -halo_width_x   $halo_x \
    -halo_width_y   $halo_y

# =============================================================================
# Power grid and scan cells
# =============================================================================

source [file join [file dirname [info script]] pdn.tcl]

source [file join [file dirname [info script]] scan.tcl]
scan_swap_flops

report_design_area

write_db $out_dir/$flow(top).odb
write_def $out_dir/$flow(top).def
