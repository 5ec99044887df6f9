# ==========================================================================
# rast_top.sdc : top-level constraints, mode func
# ==========================================================================
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk     -period 1000 [get_ports clk]

# reg_clk comes from the same source as clk with every rising edge aligned to
# one of clk, so the two are timed together and their crossings are timed paths.
create_clock -name reg_clk -period 2000 -waveform {0 1000} [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ==========================================================================
# Environment
# ==========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The partition views carry no transition limit on their inputs, so the
# repair left nets into the partitions unbuffered: tr_done reached
# u_part7 with 1,152 ps of slew, which flat timing saw and the views did
# not (top-11, boundary analysis). Every pin keeps the cells' 320 ps.
set_max_transition 320 [current_design]

# Sign-off holds scan_en low in this mode (SCAN_EN of the mode). The flow leaves
# it free, so that hold repair also sees the shift paths. Its paths are bounded
# by the 10 ns shift period there, because scan_en switches only in mode shift;
# timed at 1 ns, the repair chained buffers across the die for nothing.
if {[info exists ::env(SCAN_EN)]} {
    set_case_analysis $::env(SCAN_EN) [get_ports scan_en]
} else {
    set_max_delay 10000 -from [get_ports scan_en]
    set_min_delay 0     -from [get_ports scan_en]
}

set core_outside [at_mean_arrival clk]
set reg_outside  [at_mean_arrival reg_clk]

# ==========================================================================
# clk interfaces
# ==========================================================================

# point link
set_input_delay  {*}$core_outside -max 400 [get_ports {pt_valid pt_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {pt_valid pt_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports pt_ready]
set_output_delay {*}$core_outside -min 0   [get_ports pt_ready]

# AXI4 master
set axi_inputs  [get_ports -filter "direction == input"  m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay  {*}$core_outside -max 550 $axi_inputs
set_input_delay  {*}$core_outside -min 0   $axi_inputs
set_output_delay {*}$core_outside -max 550 $axi_outputs
set_output_delay {*}$core_outside -min 0   $axi_outputs

# core reset
set_input_delay  {*}$core_outside -max 400 [get_ports rst_n]
set_input_delay  {*}$core_outside -min 0   [get_ports rst_n]

# ==========================================================================
# reg_clk interfaces
# ==========================================================================

# AXI4-Lite and interrupt
set lite_inputs  [get_ports -filter "direction == input"  s_axil_*]
set lite_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay  {*}$reg_outside -max 900 $lite_inputs
set_input_delay  {*}$reg_outside -min 0   $lite_inputs
set_output_delay {*}$reg_outside -max 900 $lite_outputs
set_output_delay {*}$reg_outside -min 0   $lite_outputs

# register reset
set_input_delay  {*}$reg_outside -max 400 [get_ports reg_rst_n]
set_input_delay  {*}$reg_outside -min 0   [get_ports reg_rst_n]
