# ==========================================================================
# rast_part_scan.sdc : partition scan ports, mode func
# ==========================================================================

# Drivers and loads are set with the other ports.
set outside   [at_mean_arrival clk]
set half_path 500

# Sign-off holds scan_en low in this mode (SCAN_EN of the mode), as the
# interface specifies. The flow leaves it free, so that hold repair also
# sees the shift paths, and bounds its paths by the 10 ns shift period,
# because scan_en switches only in mode shift. Timed at 500 ps, its tree
# missed the clock gates' SE pins, which are clocked about 190 ps before
# their flops.
if {[info exists ::env(SCAN_EN)]} {
    set_case_analysis $::env(SCAN_EN) [get_ports scan_en]
} else {
    set_max_delay 10000 -from [get_ports scan_en]
    set_min_delay 0     -from [get_ports scan_en]
}

# scan enable and chains
set_input_delay  {*}$outside -max $half_path [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0          [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $half_path [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0          [get_ports scan_out[*]]
