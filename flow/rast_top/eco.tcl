# ==========================================================================
# eco.tcl : threshold swaps on the routed top
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Port budgets count from the tree's mean arrival, as after the tree step.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# The final report's SPEF is read once for each corner, as in the
# partition's ECO.
set spef $::env(RESULTS_DIR)/../base/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

proc report_state { title } {
  puts "\n==== $title"
  report_checks -path_delay max -scenes slow -format end -group_path_count 5
  report_checks -path_delay min -scenes fast -format end -group_path_count 5
  report_check_types -max_slew -violators -scenes {slow fast}
}

report_state "before"
source $::env(FLOW_COMMON)/vt_swap.tcl
report_state "after"

# --------------------------------------------------------------------------
# Supplies of kept cells
# --------------------------------------------------------------------------
# global_connect skips a do-not-touch cell, and the delay buffers that the
# balance after global route added were kept, so 28 of their supply pins
# were open in top-12 (sign-off grid check).
set block [ord::get_db_block]
set kept_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept_cells $inst
  }
}
global_connect
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}

# --------------------------------------------------------------------------
# Nets left with a marker by the flow's router
# --------------------------------------------------------------------------
# top-12's route ended with u_perf/net9652 shorted on M6 to VSS over
# u_part1. Such nets lose their wires and the detailed router runs again,
# which keeps every other net's wires. No cell is added or moved here.
set marked {}
set handle [open $::env(REPORTS_DIR)/../base/5_route_drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
  if {$name ni {VDD VSS} && [set net [$block findNet $name]] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend marked $name
  }
}
close $handle
utl::info FLW 986 "eco: [llength [lsort -unique $marked]] nets with a marker routed again"
if {[llength $marked]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 64 -verbose 1
}

# --------------------------------------------------------------------------
# Write
# --------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
