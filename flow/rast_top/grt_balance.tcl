# ==========================================================================
# grt_balance.tcl : clock balance and repair after global route
# ==========================================================================
# The taps and leaves are balanced again with global-route parasitics,
# which put the north strip's registers 30 to 65 ps later than the tree
# step's estimate did (top-11). Setup and hold are then repaired against
# the new arrivals, with the scan links timed. The steps follow the flow's
# own repair after global route.

set ::clock_tree_built 1
estimate_parasitics -global_routing

global_route -start_incremental
set ::touched_nets {}
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt

estimate_parasitics -global_routing
repair_timing_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

source $::env(TOP_FLOW_DIR)/route_block.tcl
