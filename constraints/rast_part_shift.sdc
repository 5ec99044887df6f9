# ==========================================================================
# rast_part_shift.sdc : partition constraints, mode shift
# ==========================================================================

# --------------------------------------------------------------------------
# Core clock
# --------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Shift holds the scan enable high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# Every port, chains included, gets 3.0 ns of the 10 ns shift period.
source /opt/signoff/sdc.tcl
set outside    [at_mean_arrival clk]
set shift_path 3000
set timed_inputs [lsearch -all -inline -not -exact $data_inputs [get_ports scan_en]]

set_input_delay  {*}$outside -max $shift_path $timed_inputs
set_input_delay  {*}$outside -min 0           $timed_inputs
set_output_delay {*}$outside -max $shift_path [all_outputs]
set_output_delay {*}$outside -min 0           [all_outputs]
