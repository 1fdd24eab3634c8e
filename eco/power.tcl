# =============================================================================
# power.tcl : leakage of a routed database at TT and SS
# =============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# =============================================================================
# Views and corners
# =============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef

# The SRAM views are typical only and serve both corners.
define_corners tt ss

set cell_libraries {
    INVBUF 220122
    SIMPLE 211120
    AO     211120
    OA     211120
}
foreach {corner kit_corner} {tt TT ss SS} {
    foreach vt {LVT SLVT RVT} {
        foreach {group date} $cell_libraries {
            read_liberty -corner $corner \
                $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

source $platform/setRC.tcl

# =============================================================================
# Design
# =============================================================================

read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $flow(func_sdc)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# =============================================================================
# Leakage
# =============================================================================

# Leakage by group in mW: the cells, the spare cells among them, the SRAMs
# and their sum. Activity is the timer's default, which moves leakage only
# through the cell states.
# The floor of any threshold ECO: every cell that has an RVT twin of the
# same footprint takes it, whatever the timing.
if {[info exists ::env(POWER_ALL_RVT)] && $::env(POWER_ALL_RVT)} {
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base]} continue
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
        if {$twin eq "NULL"} continue
        $inst setDoNotTouch 0
        $inst swapMaster $twin
        incr swapped
    }
    puts "power: $swapped cells taken to RVT"
}

proc leakage {corner} {
    set cells 0.0
    set spares 0.0
    set macros 0.0
    foreach inst [sta::network_leaf_instances] {
        set watts [lindex [sta::instance_power $inst [sta::find_scene $corner]] 2]
        set db_inst [sta::sta_to_db_inst $inst]
        if {[[$db_inst getMaster] isBlock]} {
            set macros [expr {$macros + $watts}]
        } else {
            set cells [expr {$cells + $watts}]
            if {[string match spare_* [$db_inst getName]]} {
                set spares [expr {$spares + $watts}]
            }
        }
    }
    return [list cells [expr {1e3 * $cells}] spares [expr {1e3 * $spares}] \
                 macros [expr {1e3 * $macros}] total [expr {1e3 * ($cells + $macros)}]]
}

set figures [open $::env(POWER_REPORT) w]
foreach corner {tt ss} {
    dict for {group milliwatts} [leakage $corner] {
        puts $figures [format "%-3s %-7s %.5f" $corner $group $milliwatts]
    }
}
close $figures

foreach corner {tt ss} {
    report_power -corner $corner
}
