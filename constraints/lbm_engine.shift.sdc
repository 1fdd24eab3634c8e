# =============================================================================
# lbm_engine.shift.sdc : scan shift mode constraints
# =============================================================================
# Times in ps, capacitances in fF.

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# =============================================================================
# Clocks
# =============================================================================

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock at the shift rate
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================

# Shift selects SI on every SDFH cell and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models have a typical view only, so their arcs get twice the
# variation of the kit's cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_load 10 [get_ports {ring_out_data* ring_out_frame}]
set_load 4  [get_ports scan_out*]

source /opt/signoff/sdc.tcl

set core_side [at_mean_arrival clk]
set ring_side [at_mean_arrival ring_clk]

# =============================================================================
# Scan ports
# =============================================================================

# The tester reaches the engine through the cluster's test wiring, which is
# given 3 ns of the 10 ns shift cycle on each side. Chain 7 holds the
# ring-clock flops.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_side -max 3000 $core_scan_in
set_input_delay  {*}$core_side -min 0    $core_scan_in
set_output_delay {*}$core_side -max 3000 $core_scan_out
set_output_delay {*}$core_side -min 0    $core_scan_out
set_input_delay  {*}$ring_side -max 3000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_side -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ring_side -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_side -min 0    [get_ports {scan_out[7]}]

# =============================================================================
# Stream and ring ports
# =============================================================================

# Functional ports keep their functional budgets while the D pins are
# deselected, so that no endpoint is left unconstrained.
set stream_inputs  [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]

set_input_delay  {*}$core_side -max 330  $stream_inputs
set_input_delay  {*}$core_side -min 0    $stream_inputs
set_output_delay {*}$core_side -max 330  $stream_outputs
set_output_delay {*}$core_side -min 0    $stream_outputs
set_input_delay  {*}$ring_side -max 2500 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay  {*}$ring_side -min 0    [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$ring_side -max 2500 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring_side -min 0    [get_ports {ring_out_data* ring_out_frame}]

# =============================================================================
# Resets
# =============================================================================

# rst_n is asynchronous and enters only reset synchronizers, one in each
# clock domain. It keeps its functional bound, so that both modes hold the
# same wire.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports rst_n]
# Hold on the asynchronous core reset is covered by its synchronizers.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n enters reset synchronizers in both domains as well.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports ring_rst_n]
# Hold on the asynchronous ring reset is covered by its synchronizers.
set_false_path -hold -from [get_ports ring_rst_n]

# =============================================================================
# Crossings between clk and ring_clk
# =============================================================================

# No chain crosses the clocks, so only functional crossings remain, through
# synchronizers or qualified by a synchronized start or done. They keep the
# functional bound.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The synchronizers make hold meaningless from ring_clk to clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Done and MOMENTUM go back to the ring the same way.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The synchronizers make hold meaningless from clk to ring_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
