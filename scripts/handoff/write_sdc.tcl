# ==========================================================================
# write_sdc.tcl : plain SDC of one level and mode
# ==========================================================================
set script_name write_sdc
source [file join [file dirname [info script]] libraries.tcl]

set level     $::env(LEVEL)
set mode      $::env(MODE)
set odb       $::env(DESIGN_DB)
set spef      $::env(DESIGN_SPEF)
set sdc_files $::env(SDC_FILES)
set macros    $::env(MACRO_LIBS)
set output    $::env(SDC_OUT)
require_files [list $odb $spef {*}$sdc_files {*}$macros]

# --------------------------------------------------------------------------
# Routed level at SS
# --------------------------------------------------------------------------
# The kit's SIMPLE libraries put timing groups on output pins (message
# 1212), which is left out of the session's warnings.
suppress_message STA 1212
foreach library [concat [kit_libraries SS] $macros] {
    read_liberty $library
}
read_db $odb
read_spef $spef

# --------------------------------------------------------------------------
# Constraints of the mode
# --------------------------------------------------------------------------
# Port budgets count from the built tree's mean arrival, and mode func
# holds scan_en low, as in the sign-off configuration.
set ::clock_tree_built 1
if {$mode eq "func"} {
    set ::env(SCAN_EN) 0
}
foreach file $sdc_files {
    read_sdc $file
}

write_sdc -no_timestamp $output
puts "$script_name: $level $mode written"
