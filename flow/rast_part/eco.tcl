# ==========================================================================
# eco.tcl : threshold swaps on the routed partition
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

# A clone gate's net had its gate's name, and a SPEF reader takes a node
# such as gate_clone_66:110 for a pin of that gate, so the net lost its
# parasitics. Such nets get a name of their own before extraction.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 956 "eco: $renamed nets renamed apart from their instances"

# Port budgets count from the tree's mean arrival, as after the tree step.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Extracted parasitics
# --------------------------------------------------------------------------
# The final report's SPEF of the source database is read for each corner.
# Read once for both, the fast corner's hold came out a few ps off
# sign-off's. Extracting here instead rewrote the database's wires, and
# eight of them went missing from the GDS (lvs, gds/wires).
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
source $::env(FLOW_PART)/sram_vias.tcl
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
