# ==========================================================================
# read_timing.tcl : netlist, SPEF and SDC of one level read back
# ==========================================================================
set script_name read_timing
source [file join [file dirname [info script]] libraries.tcl]

set level   $::env(LEVEL)
set mode    $::env(MODE)
set netlist $::env(NETLIST)
set spef    $::env(SPEF)
set sdc     $::env(SDC)
set macros  $::env(MACRO_LIBS)
require_files [list $netlist $spef $sdc {*}$macros]

# The kit's SIMPLE libraries put timing groups on output pins (message
# 1212), which is left out of the session's warnings.
suppress_msg 1212
foreach library [concat [kit_libraries SS] $macros] {
    read_liberty $library
}

read_verilog $netlist
link_design $level
read_spef $spef
read_sdc $sdc

# A port without a delay, a register with two clocks or a loop is reported
# as a warning, so an SDC that lost a port fails here. Unclocked registers
# and unconstrained endpoints are not checked, because in mode shift
# OpenSTA passes no clock edge through a clock gate with SE held at 1.
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
puts [format "%s: %s %s worst setup slack %.1f ps, hold %.1f ps at SS" $script_name $level $mode \
    [worst_slack -max] [worst_slack -min]]
puts "$script_name: $level $mode read"
