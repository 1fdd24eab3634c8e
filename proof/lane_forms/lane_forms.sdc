# =============================================================================
# lane_forms.sdc : lane sketches synthesized alone
# =============================================================================
# Times in ps, capacitances in fF.

# =============================================================================
# Clock
# =============================================================================

create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_case_analysis 0 [get_ports test_enable]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Ports
# =============================================================================

# In the engine every input comes from a register of the moments unit, the
# force unit or the step controller, and the result goes to a register of
# the packer. The 150 ps stand for the clock-to-output and the wire across
# the lane region.
set inputs [delete_from_list [all_inputs] [get_ports clk]]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 4 [all_outputs]

set_input_delay  150 -clock clk $inputs
set_output_delay 150 -clock clk [all_outputs]
