# ==========================================================================
# grt_repair.tcl : hold repair on global-route parasitics
# ==========================================================================
# The flow's own repair after global route (repair_design, then
# repair_timing) is skipped (SKIP_INCREMENTAL_REPAIR): on top-13 its
# repair_design made no progress for 20 minutes after 29,000 of 43,000
# nets, and on top-12 the two took 789 s and 1,477 s. Slew keeps its 35%
# margin from the placement step, and setup was met after the tree. Hold
# moves most at this step (1,099 endpoints in top-12), so it alone is
# repaired here, with the hold margin of this step, and the new cells are
# legalised and routed globally. The partitions are still CORE masters
# for the router here (route_layers.tcl).

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# New hold cells get their supplies; the kept cells were connected before
# global route (route_layers.tcl).
source $::env(FLOW_COMMON)/supplies.tcl
source $::env(TOP_FLOW_DIR)/route_block.tcl
