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
# Write
# --------------------------------------------------------------------------
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
