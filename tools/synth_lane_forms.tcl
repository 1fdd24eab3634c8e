# =============================================================================
# synth_lane_forms.tcl : gatesyn build of one lane sketch, cells by unit
# =============================================================================
# gatesyn tools/synth_lane_forms.tcl OUT_DIR TOP SDC PARAMETERS RTL_FILES..
# PARAMETERS is a comma-separated list of NAME=VALUE, or "-" for none.

lassign $argv out_dir top sdc parameters
set rtl_files [lrange $argv 4 end]

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]

# =============================================================================
# Libraries and cells
# =============================================================================

# Libraries, dont-use list and register policy are those of synth.tcl.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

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
# Synthesis
# =============================================================================

# The lane and the units beside it keep their borders. The harness's own
# registers stand for registers that the engine has already.
set kept {collide_lane collide_lane_form force_constants node_squares population_delay}
set present {}
foreach module $kept {
    foreach file $rtl_files {
        set channel [open $file r]
        set text [read $channel]
        close $channel
        if {[regexp "(?n)^module $module\\M" $text]} {
            lappend present $module
            break
        }
    }
}
set_keep_hierarchy $present

set options [list -top $top]
if {$parameters ne "-"} {
    foreach setting [split $parameters ,] {
        lappend options -parameter $setting
    }
}
read_rtl {*}$options $rtl_files
read_sdc $sdc

synthesize

report_results
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
write_netlist $out_dir/${top}.v

# =============================================================================
# Cells by instance
# =============================================================================

set register_cells [dict create]
foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
}

# The kept instances may sit in a generate block (g_squares.u_node_squares).
# The other cells, clock gates of the harness among them, count as top.
set kept_instances {u_collide_lane u_force_constants u_node_squares u_population_delay}
set counts [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set slash [string first / $name]
    set unit top
    if {$slash >= 0} {
        set instance [lindex [split [string range $name 0 [expr {$slash - 1}]] .] end]
        if {$instance in $kept_instances} {
            set unit $instance
        }
    }
    if {![dict exists $counts $unit]} {
        dict set counts $unit {registers 0 other 0}
    }
    set field [expr {[dict exists $register_cells $name] ? "registers" : "other"}]
    dict set counts $unit $field [expr {[dict get $counts $unit $field] + 1}]
}

set channel [open $out_dir/units.csv w]
puts $channel "unit,registers,other_cells,total"
foreach unit [lsort [dict keys $counts]] {
    set registers [dict get $counts $unit registers]
    set other [dict get $counts $unit other]
    puts $channel "$unit,$registers,$other,[expr {$registers + $other}]"
}
close $channel
