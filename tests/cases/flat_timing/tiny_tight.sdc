# ==========================================================================
# tiny_tight.sdc : test case constraints at too short a period
# ==========================================================================
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

create_clock -name clk -period 100 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# scan_en held as in the top's mode func
set_case_analysis $::env(SCAN_EN) [get_ports scan_en]

set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 40 [get_ports din]
set_input_delay  {*}$outside -min 50  [get_ports din]
set_output_delay {*}$outside -max 40 [get_ports dout]
set_output_delay {*}$outside -min 0   [get_ports dout]
