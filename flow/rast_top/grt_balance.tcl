# ==========================================================================
# grt_balance.tcl : clock balance after global route
# ==========================================================================
# The taps and leaves are balanced again with global-route parasitics,
# which put the north strip's registers 30 to 65 ps later than the tree
# step's estimate did (top-11). No repair follows here: the flow's own
# hold repair at this step ran 670 rounds on top-12 with one endpoint
# stuck at -36.6 ps, and the routed ECO repairs what the new arrivals
# leave, on extracted parasitics.

set ::clock_tree_built 1
estimate_parasitics -global_routing

global_route -start_incremental
set ::touched_nets {}
set ::balance_stage grt
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# The new delay buffers are kept, and global_connect skips kept cells
# (28 open supply pins in top-12).
set kept_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept_cells $inst
  }
}
global_connect
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}

source $::env(TOP_FLOW_DIR)/route_block.tcl
