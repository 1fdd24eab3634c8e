# =============================================================================
# setup.tcl : libraries, views, corners and parasitics
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# =============================================================================
# Physical views
# =============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef

# =============================================================================
# Corners
# =============================================================================

# Setup is closed at SS and hold at FF. The SRAMs have a typical view only,
# which serves both corners under the derates of the constraints. A stage
# that must read TT as well names its corners in FLOW_CORNERS.
set flow_corners {ss SS ff FF}
if {[info exists ::env(FLOW_CORNERS)]} {
    set flow_corners $::env(FLOW_CORNERS)
}
define_corners {*}[dict keys $flow_corners]

set cell_libraries {
    INVBUF 220122
    SIMPLE 211120
    AO     211120
    OA     211120
}
foreach {corner kit_corner} $flow_corners {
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

# =============================================================================
# Parasitics
# =============================================================================

source $platform/setRC.tcl

# The kit gives the supply layers no resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance $flow(m8_resistance)
set_layer_rc -layer M9 -resistance $flow(m9_resistance)

# =============================================================================
# Constraints
# =============================================================================

# Called once the design is linked or read back from a stage.
proc load_constraints {} {
    global flow
    read_sdc $flow(func_sdc)
    set_dont_use $flow(dont_use)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_dont_use $flow(tree_dont_use)
    }
}
