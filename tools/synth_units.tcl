# =============================================================================
# synth_units.tcl : gatesyn build with the units kept, cells by unit
# =============================================================================
# gatesyn tools/synth_units.tcl OUT_DIR TOP SDC FLAT_NETLIST RTL_FILES..

lassign $argv out_dir top sdc flat_netlist
set rtl_files [lrange $argv 4 end]
if {![file isfile $flat_netlist]} {
    error "no flat netlist $flat_netlist"
}

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# =============================================================================
# Libraries and cells
# =============================================================================

# Libraries, dont-use list and register policy are those of synth.tcl, so
# that only the kept borders part the two builds.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $env(PLATFORM_DIR)/lef/fakeram_256x64.lef
read_lef $env(PLATFORM_DIR)/lef/fakeram_256x128.lef

set_dont_use {
    DFFHQx4_*
    DFFLQ*
    DFFASRHQN*
    SDF*
    DHL*
    DLL*
    *xp*_ASAP7*
}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# =============================================================================
# Units of the top
# =============================================================================

# A unit is a module that the top instantiates as u_NAME. Each is kept with
# its borders, and the modules below it are flattened into it.
set top_file [lsearch -inline -glob $rtl_files */$top.sv]
if {$top_file eq ""} {
    error "no source $top.sv among the RTL files"
}
set channel [open $top_file r]
set top_text [read $channel]
close $channel

set unit_module [dict create]
foreach {match module instance} [regexp -all -line -inline \
        {^\s*(\w+)\s+(?:#\(.*\)\s*)?(u_\w+)\s*\(\s*$} $top_text] {
    dict set unit_module $instance $module
}
if {[dict size $unit_module] == 0} {
    error "no unit instances found in $top_file"
}
set_keep_hierarchy [lsort -unique [dict values $unit_module]]

# =============================================================================
# Synthesis
# =============================================================================

read_rtl -top $top $rtl_files
read_sdc -read_dir /opt/signoff $sdc

# the effort of synth.tcl
synthesize -effort high

report_results
report_cell_usage > $out_dir/cells.rpt
write_netlist $out_dir/${top}_units.v

# =============================================================================
# Cells by instance
# =============================================================================

set register_cells [dict create]
foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
}

# A cell of a kept instance is named INSTANCE/..., a generated one as
# g_bank[3].u_pop_bank/...; the rest lie in the top itself.
proc add_count {table_name key field amount} {
    upvar 1 $table_name table
    dict set table $key $field [expr {[dict get $table $key $field] + $amount}]
}

set counts [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set slash [string first / $name]
    set instance [expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}]
    if {![dict exists $counts $instance]} {
        dict set counts $instance {registers 0 other 0 macros 0 area 0.0}
    }
    if {[get_property $cell is_macro]} {
        add_count counts $instance macros 1
    } elseif {[dict exists $register_cells $name]} {
        add_count counts $instance registers 1
        add_count counts $instance area [get_property $cell area]
    } else {
        add_count counts $instance other 1
        add_count counts $instance area [get_property $cell area]
    }
}

# =============================================================================
# Flat build
# =============================================================================

# The flat netlist is counted with the same libraries. Only DFFHQN flops pass
# the dont-use list, so DFF names its registers.
write_cell_counts -netlist $flat_netlist -top $top $out_dir/flat_counts.txt

set channel [open $out_dir/flat_counts.txt r]
set flat_lines [split [read $channel] \n]
close $channel

set flat_total ""
set flat [dict create registers 0 other 0 macros 0 area 0.0]
foreach line $flat_lines {
    if {$flat_total eq "" && [regexp {^\s*(\d+)\s+([\d.]+)\s+cells\s*$} $line -> number area]} {
        set flat_total $number
        continue
    }
    if {$flat_total eq "" || ![regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$} $line -> number area cell]} {
        continue
    }
    if {[string match fakeram_* $cell]} {
        dict incr flat macros $number
        continue
    }
    dict incr flat [expr {[string match DFF* $cell] ? "registers" : "other"}] $number
    dict set flat area [expr {[dict get $flat area] + $area}]
}
set flat_cells [expr {[dict get $flat registers] + [dict get $flat other] + [dict get $flat macros]}]
if {$flat_total eq "" || $flat_cells != $flat_total} {
    error "cannot read the cell counts of $flat_netlist"
}

# =============================================================================
# Rows by unit
# =============================================================================

# Instances of one module make one row, named by their common pattern
# (g_lane[*].u_collide_lane) or else by the module.
set rows [dict create]
set instance_key [dict create]
foreach instance [lsort -dictionary [dict keys $counts]] {
    set local [lindex [split $instance .] end]
    if {$instance eq ""} {
        set key "Top level"
        set label "Top level"
    } elseif {[dict exists $unit_module $local]} {
        set key [dict get $unit_module $local]
        regsub -all {\[\d+\]} $instance {[*]} label
    } else {
        error "cells of $instance belong to no unit of $top_file"
    }
    dict set instance_key $instance $key
    if {![dict exists $rows $key]} {
        dict set rows $key [dict create label $label instances 0 registers 0 other 0 macros 0 area 0.0]
    }
    if {[dict get $rows $key label] ne $label} {
        dict set rows $key label $key
    }
    add_count rows $key instances 1
    foreach field {registers other macros area} {
        add_count rows $key $field [dict get $counts $instance $field]
    }
}

# Rows follow the order of the top's instances, with the top's own cells last.
set order {}
foreach module [dict values $unit_module] {
    if {[dict exists $rows $module] && $module ni $order} {
        lappend order $module
    }
}
if {[dict exists $rows "Top level"]} {
    lappend order "Top level"
}

set sum [dict create registers 0 other 0 macros 0 area 0.0]
foreach key $order {
    foreach field {registers other macros area} {
        dict set sum $field [expr {[dict get $sum $field] + [dict get $rows $key $field]}]
    }
}

# =============================================================================
# CSV, one line per instance
# =============================================================================

set channel [open $out_dir/units.csv w]
puts $channel "unit,instance,module,registers,other_cells,total,macros,area_um2"
foreach key $order {
    foreach instance [lsort -dictionary [dict keys $counts]] {
        if {[dict get $instance_key $instance] ne $key} {
            continue
        }
        set module [expr {$instance eq "" ? "" : $key}]
        set entry [dict get $counts $instance]
        set registers [dict get $entry registers]
        set other [dict get $entry other]
        puts $channel [join [list [dict get $rows $key label] $instance $module $registers $other \
            [expr {$registers + $other}] [dict get $entry macros] \
            [format %.3f [dict get $entry area]]] ,]
    }
}
foreach {label entry} [list "unit sum" $sum "flat build" $flat] {
    set registers [dict get $entry registers]
    set other [dict get $entry other]
    puts $channel [join [list $label "" "" $registers $other [expr {$registers + $other}] \
        [dict get $entry macros] [format %.3f [dict get $entry area]]] ,]
}
close $channel

# =============================================================================
# reStructuredText table
# =============================================================================

proc grouped {number} {
    regexp {^([-+]?)(\d+)(.*)$} $number -> sign digits rest
    set groups ""
    while {[string length $digits] > 3} {
        set groups ,[string range $digits end-2 end]$groups
        set digits [string range $digits 0 end-3]
    }
    return $sign$digits$groups$rest
}

set table [list [list Unit Instances Registers "Other cells" Total Macros "Area (um2)"]]
foreach key $order {
    set row [dict get $rows $key]
    set label [dict get $row label]
    if {$key ne "Top level"} {
        set label "``$label``"
    }
    set registers [dict get $row registers]
    set other [dict get $row other]
    set instances [expr {$key eq "Top level" ? "" : [dict get $row instances]}]
    lappend table [list $label $instances [grouped $registers] [grouped $other] \
        [grouped [expr {$registers + $other}]] [dict get $row macros] \
        [grouped [format %.1f [dict get $row area]]]]
}
foreach {label entry} [list "Sum of units" $sum "Flat build" $flat] {
    set registers [dict get $entry registers]
    set other [dict get $entry other]
    lappend table [list $label "" [grouped $registers] [grouped $other] \
        [grouped [expr {$registers + $other}]] [dict get $entry macros] \
        [grouped [format %.1f [dict get $entry area]]]]
}

set widths {}
foreach column [lindex $table 0] {
    lappend widths 0
}
foreach line $table {
    set index 0
    foreach field $line {
        lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
        incr index
    }
}
set rule {}
foreach width $widths {
    lappend rule [string repeat = $width]
}
set rule [join $rule "  "]

set sum_cells [expr {[dict get $sum registers] + [dict get $sum other]}]
set flat_std [expr {[dict get $flat registers] + [dict get $flat other]}]
set difference [expr {$sum_cells - $flat_std}]

set channel [open $out_dir/units.rst w]
set share [format %+.1f [expr {100.0 * $difference / $flat_std}]]
puts $channel "The table below gives the synthesized cells of each unit, from a"
puts $channel "synthesis with every unit of the top kept as a module and otherwise the"
puts $channel "settings of the flat build. Totals and areas are of standard cells, and the"
puts $channel "SRAM macros are counted apart. The sum of the units differs from the flat"
puts $channel "build by [grouped [format %+d $difference]] cells ($share%), because synthesis does not merge"
puts $channel "logic across the kept borders.\n"
puts $channel $rule
set first 1
foreach line $table {
    set cells {}
    foreach field $line width $widths {
        if {[llength $cells] == 0} {
            lappend cells [format %-*s $width $field]
        } else {
            lappend cells [format %*s $width $field]
        }
    }
    puts $channel [string trimright [join $cells "  "]]
    if {$first} {
        puts $channel $rule
        set first 0
    }
}
puts $channel $rule
close $channel

puts "units: [llength $order] rows, sum $sum_cells cells, flat $flat_std cells, difference $difference"
