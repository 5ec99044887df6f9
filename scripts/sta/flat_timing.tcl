# ==========================================================================
# flat_timing.tcl : setup and hold of both levels, flat
# ==========================================================================
# usage: MODE=func|shift CORNER=SS|FF sta -no_init -exit scripts/sta/flat_timing.tcl
# Setup and hold are checked at SS, hold alone at FF.

set script_name flat_timing
source [file join [file dirname [info script]] load_flat.tcl]

# ==========================================================================
# Slack
# ==========================================================================

set failed 0
foreach side [dict get {SS {max min} FF {min}} $corner] {
    set check [dict get {max setup min hold} $side]
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    if {$wns > 1e20} {
        fail "no $check path is timed in mode $mode"
    }
    puts [format "%s: %-5s %-2s %-5s WNS %8.1f ps  TNS %10.1f ps" $script_name $mode $corner $check $wns $tns]
    if {$wns < 0} {
        report_checks -path_delay $side -digits 1
        report_checks -path_delay $side -group_path_count 10 -format end -slack_max 0 -digits 1
        set failed 1
    }
}

if {$failed} {
    fail "negative slack in mode $mode at $corner"
}
puts "$script_name: PASS $mode $corner"
