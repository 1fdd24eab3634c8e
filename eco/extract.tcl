# =============================================================================
# extract.tcl : wires of the closed layout for the ECO's timing
# =============================================================================

# Run by OpenROAD on the closed DEF. The swaps change no wire, so this one
# extraction serves every swap of the ECO.

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so they take the via
# values of the kit's wire estimates, in ohms, as for the hand-off views.
foreach {layer ohms} {
    V1 17.2   V2 17.2   V3 17.2
    V4 11.8   V5 11.8
    V6 8.2    V7 8.2
    V8 6.3    V9 6.3
} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).new
file rename -force $::env(EXTRACT_SPEF).new $::env(EXTRACT_SPEF)
