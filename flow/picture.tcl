# =============================================================================
# picture.tcl : layout picture of a placed or routed DEF
# =============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef

read_def $::env(DEF)

# The supply straps would hide the cells, so supply nets are left out.
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
