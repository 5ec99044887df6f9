# ==========================================================================
# grt_repair.tcl : repair on global-route parasitics
# ==========================================================================
# The flow's own repair after global route is skipped
# (SKIP_INCREMENTAL_REPAIR): its repair_design, with the 35% slew margin
# of the placement step, made no progress for 20 minutes after 29,000 of
# 43,000 nets on top-13. Without any repair here, global-route parasitics
# left setup at -270.8 ps: counter strobes from the partitions to u_perf
# cross a column channel and the north strip behind a BUFx3 that drives
# 83 fF with 620 ps of delay, and the clock gates' clones put up to 769 ps
# of slew on their scan-enable nets. repair_design without margins took
# 7 minutes for 125 buffers in 96 nets and took setup to -139.5 ps. Setup
# and then hold are repaired after it, as the flow's step would, each
# followed by legalisation and an incremental global route. The partitions
# are still CORE masters for the router here (route_layers.tcl).

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repeaters at the turns and along the straight legs of long two-pin nets
# (long_nets.tcl), then the resizer again for the legs.
source $::env(TOP_FLOW_DIR)/long_nets.tcl
estimate_parasitics -global_routing
global_route -start_incremental
if {[long_net_repeaters grt_long 200.0 200.0]} {
  repair_design -verbose
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_long_nets.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Nets that setup repair made long, and nets close to the slew limit: on
# top-15 the hold buffer hold10716, a BUFx2 in front of 46 scan-enable
# pins, read under 320 ps here and 330 ps once routed. This comes before
# the hold repair: after it (top-16's first global route), its 46 buffers
# took hold from +2.6 to -19.6 ps.
estimate_parasitics -global_routing
global_route -start_incremental
long_net_repeaters grt_tail 200.0 200.0
repair_design -slew_margin 10 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_final_repair.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt

# Hold repair's own buffers may break the slew limit: on top-16's second
# global route it put one BUFx2 between the west scan-enable buffer and 46
# scan-enable pins of u_setup (453 ps). The resizer repairs slew once more
# and then hold once more, whose new buffers then drive only the few pins
# in front of the strong ones.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -verbose
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_2.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators -scenes slow

# New cells get their supplies; the kept cells were connected before
# global route (route_layers.tcl).
source $::env(FLOW_COMMON)/supplies.tcl
source $::env(TOP_FLOW_DIR)/route_block.tcl
