# =============================================================================
# lane_proof.tcl : gatesyn netlist of one step of the lane proof
# =============================================================================
# gatesyn tools/lane_proof.tcl OUT_NETLIST TOP RTL_FILES..

lassign $argv out_netlist top
set rtl_files [lrange $argv 2 end]

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# =============================================================================
# Libraries
# =============================================================================

set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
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

# Registers keep their RTL names, so that the checker pairs most of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# =============================================================================
# Synthesis
# =============================================================================

read_rtl -top $top $rtl_files
synthesize
report_results
write_netlist $out_netlist
