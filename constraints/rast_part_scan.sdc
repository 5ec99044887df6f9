# ==========================================================================
# rast_part_scan.sdc : partition scan ports, mode func
# ==========================================================================

# The enable is left free in this mode, so the flow also repairs hold on
# the shift paths. Drivers and loads are set with the other ports.
set outside   [at_mean_arrival clk]
set half_path 500

# scan enable and chains
set_input_delay  {*}$outside -max $half_path [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0          [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $half_path [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0          [get_ports scan_out[*]]
