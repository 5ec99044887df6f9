# ==========================================================================
# rast_top_shift.sdc : top-level constraints, mode shift
# ==========================================================================
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ==========================================================================
# Environment
# ==========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Scan shift: every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]

set core_outside [at_mean_arrival clk]
set reg_outside  [at_mean_arrival reg_clk]

# ==========================================================================
# Functional ports
# ==========================================================================

# The tester holds the functional inputs and strobes the outputs slowly.
set core_inputs  [get_ports {pt_valid pt_data[*] rst_n}]
set core_inputs  [concat $core_inputs [get_ports -filter "direction == input" m_axi_*]]
set core_outputs [get_ports -filter "direction == output" {pt_ready m_axi_*}]
set_input_delay  {*}$core_outside -max 3000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

set reg_inputs  [get_ports -filter "direction == input" {s_axil_* reg_rst_n}]
set reg_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay  {*}$reg_outside -max 3000 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 3000 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs
