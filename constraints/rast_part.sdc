# ==========================================================================
# rast_part.sdc : partition constraints, mode func
# ==========================================================================

# --------------------------------------------------------------------------
# Core clock
# --------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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
# The top registers every signal that it sends to the partition or takes
# from it, and the partition registers its inputs at the pins, so each side
# of a boundary path gets half of the period.
source /opt/signoff/sdc.tcl
set outside   [at_mean_arrival clk]
set half_path 500

# point input
set_input_delay  {*}$outside -max $half_path [get_ports {pt_valid pt_data[*]}]
set_input_delay  {*}$outside -min 0          [get_ports {pt_valid pt_data[*]}]
set_output_delay {*}$outside -max $half_path [get_ports pt_ready]
set_output_delay {*}$outside -min 0          [get_ports pt_ready]

# tile load
set_input_delay  {*}$outside -max $half_path [get_ports {ld_valid ld_data[*] ld_last}]
set_input_delay  {*}$outside -min 0          [get_ports {ld_valid ld_data[*] ld_last}]

# tile write-back
set_output_delay {*}$outside -max $half_path [get_ports {wb_valid wb_data[*] wb_last}]
set_output_delay {*}$outside -min 0          [get_ports {wb_valid wb_data[*] wb_last}]
set_input_delay  {*}$outside -max $half_path [get_ports wb_ready]
set_input_delay  {*}$outside -min 0          [get_ports wb_ready]

# tile requests
set_output_delay {*}$outside -max $half_path [get_ports {tr_valid tr_write tr_addr[*]}]
set_output_delay {*}$outside -min 0          [get_ports {tr_valid tr_write tr_addr[*]}]
set_input_delay  {*}$outside -max $half_path [get_ports {tr_ready tr_done}]
set_input_delay  {*}$outside -min 0          [get_ports {tr_ready tr_done}]

# status
set_output_delay {*}$outside -max $half_path [get_ports st_*]
set_output_delay {*}$outside -min 0          [get_ports st_*]

# release of a configuration change, registered at the pin
set_input_delay  {*}$outside -max $half_path [get_ports cfg_go]
set_input_delay  {*}$outside -min 0          [get_ports cfg_go]

# identity and reset
set_input_delay  {*}$outside -max $half_path [get_ports {part_id[*] rst_n}]
set_input_delay  {*}$outside -min 0          [get_ports {part_id[*] rst_n}]
