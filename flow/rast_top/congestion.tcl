# ==========================================================================
# congestion.tcl : a short global route of the top for its congestion map
# ==========================================================================
# Runs inside the top's flow settings (ORFS 'run') on the clock-tree
# database, with the routing layers and adjustment of the routing step, a
# few overflow iterations (CONGESTION_ITERATIONS) and congestion allowed, so
# that it ends with an overflow table and a report of the congested gcells
# (reports/congestion_probe.rpt) in minutes instead of hours.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(TOP_FLOW_DIR)/route_layers.tcl

set report $::env(REPORTS_DIR)/congestion_probe.rpt
pin_access
global_route -allow_congestion -verbose \
    -congestion_iterations $::env(CONGESTION_ITERATIONS) \
    -congestion_report_file $report
if {![file exists $report]} {
    error "congestion: the router wrote no report"
}
write_guides $::env(RESULTS_DIR)/congestion_probe.guide
