# ==========================================================================
# eco.tcl : routed top, taps, slew, setup and hold
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
  report_check_types -max_slew -max_capacitance -violators -scenes {slow fast}
  report_tns
}

report_state "before"

# Cells as they stand, to find what the ECO adds, resizes or moves. A
# threshold swap keeps the cell's footprint and pins, so its wires stay.
proc footprint { inst } {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} cell
  return $cell
}
set start_state [dict create]
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [footprint $inst] {*}[$inst getLocation]]
}

remove_fillers

# The partitions are CORE masters while the global router runs, as in the
# flow's routing step (route_layers.tcl), and BLOCK masters for placement.
set partition_master [[ord::get_db] findMaster rast_part]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
$partition_master setType CORE
global_route -start_incremental
$partition_master setType BLOCK

# ==========================================================================
# Taps and leaves against the routed latency
# ==========================================================================
set ::touched_nets {}
source $::env(TOP_FLOW_DIR)/clock_balance.tcl

# ==========================================================================
# Setup, slew and hold
# ==========================================================================
# No repair_design here: on top-11 it resized 364 cells and buffered 493
# nets, and the detailed router then reworked the whole top (27,588
# markers at 90% of its first pass, against 8,830 in the flow's own
# route), where 121 changed clock nets alone gave 18 markers at 20%.
# Slew is repaired with a margin at global route instead.
source $::env(FLOW_COMMON)/vt_swap.tcl
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# ==========================================================================
# Placement of new and resized cells
# ==========================================================================
# Cells that the ECO did not touch are locked, so that only new and
# resized ones move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_state $name]
      && [lindex [dict get $start_state $name] 0] eq [footprint $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every new, resized or moved cell lose their wires
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_state $name] && [dict get $start_state $name] eq
      [list [footprint $inst] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_nets [$net getName]
    }
  }
}
# A new cell can take the access point of a neighbour's pin, and the
# router then stops on that pin (DRT-1231, u_perf/first_accept_q[11]/SE
# in top-12). The nets of every cell that abuts a new one in its row are
# routed again.
set new_boxes [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_state [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set reach [expr {round(0.5 * $dbu)}]
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![dict exists $new_boxes [$box yMin]] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach span [dict get $new_boxes [$box yMin]] {
    lassign $span x0 x1
    if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend touched_nets [$net getName]
        }
      }
      incr neighbours
      break
    }
  }
}
utl::info FLW 985 "eco: $neighbours cells abut a new one"

# Nets that the flow's router left with a marker are routed again too
set drc_report $::env(REPORTS_DIR)/../base/5_route_drc.rpt
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach {match net_name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    if {$net_name ni {VDD VSS}} {
      lappend touched_nets $net_name
    }
  }
  close $handle
}

set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 982 "eco: $changed cells added, resized or moved, $rerouted nets to route again"
source $::env(FLOW_COMMON)/supplies.tcl

# ==========================================================================
# Routing of the changed nets
# ==========================================================================
$partition_master setType CORE
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
$partition_master setType BLOCK

# The router can stop on a pin that lost its access point next to a new
# cell (DRT-1231, u_perf/first_accept_q[11]/SE in top-12), on a net that
# was not touched. That net's wires go too, and the router runs again.
for {set attempt 0} {1} {incr attempt} {
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/eco_maze.log \
      -droute_end_iter 64 -verbose 1
  } message]
  if {!$failed} {
    break
  }
  if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    error $message
  }
  set pin_name [string map {\\ {}} $pin_name]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    error $message
  }
  utl::warn FLW 984 "eco: $pin_name has no access point, its net [[$iterm getNet] getName] is routed again"
  odb::dbWire_destroy [[$iterm getNet] getWire]
}

filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -placement
report_state "after, placement estimates for the changed nets"

# --------------------------------------------------------------------------
# Write
# --------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
