# ==========================================================================
# rast_top_scan.sdc : scan ports of the top level, every mode
# ==========================================================================
# Read after the mode's own file, which defines the clocks and the variables
# core_outside and reg_outside. Times in ps.

# 3.0 ns of the 10 ns shift period, and the same share in mode func
set scan_budget [expr {0.3 * [get_property [get_clocks clk] period]}]

# Chains 0 to 7 hold clk registers and chain 8 the reg_clk registers.
set core_chain_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_outside -max $scan_budget $core_chain_in
set_input_delay  {*}$core_outside -min 0            $core_chain_in
set_output_delay {*}$core_outside -max $scan_budget $core_chain_out
set_output_delay {*}$core_outside -min 0            $core_chain_out

set_input_delay  {*}$reg_outside  -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$reg_outside  -min 0            [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside  -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside  -min 0            [get_ports {scan_out[8]}]

# scan_en reaches the scan flops and clock gates of both clocks.
set_input_delay  {*}$core_outside -max $scan_budget [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0            [get_ports scan_en]
set_input_delay  {*}$reg_outside  -max $scan_budget [get_ports scan_en] -add_delay
set_input_delay  {*}$reg_outside  -min 0            [get_ports scan_en] -add_delay
