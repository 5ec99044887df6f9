# ==========================================================================
# placed_timing.tcl : placed timing of a level at the slow corner
# ==========================================================================
# Runs inside a level's flow settings (ORFS 'run') on TIMING_DB, with its
# SDC beside it and both corners loaded.

source $::env(SCRIPTS_DIR)/load.tcl
set stem [file rootname [file tail $::env(TIMING_DB)]]
set sdc  [expr {[info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : "$stem.sdc"}]
load_design $stem.odb $sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/timing_$stem.rpt
close [open $report w]

proc section {title body} {
    global report
    sta::redirect_file_append_begin $report
    puts "\n==== $title"
    uplevel 1 $body
    sta::redirect_file_end
}

# Worst slack and TNS are over both corners: setup binds at the slow one,
# hold at the fast one.
section "summary" {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
}

# path groups by boundary
section "worst input paths, slow" {
    report_checks -path_delay max -scenes slow -from [all_inputs] -group_path_count 3 \
        -fields {slew cap fanout} -digits 1
}
section "worst output paths, slow" {
    report_checks -path_delay max -scenes slow -to [all_outputs] -group_path_count 3 \
        -fields {slew cap fanout} -digits 1
}
section "worst paths, slow" {
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1
}
section "failing endpoints" {
    report_check_types -max_delay -violators
}

puts "timing: report in $report"
