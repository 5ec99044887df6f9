# ==========================================================================
# eco_route.tcl : detailed routing after the routed ECO
# ==========================================================================
# Runs in an OpenROAD session of its own after eco.tcl, which writes its
# placed database (5_4_eco.odb), with the changed nets globally routed and
# without wires, and their names (5_4_eco_nets.txt).
#
# Every signal and clock wire is destroyed here and the detailed router
# routes the whole top again along the guides in the database (the flow's
# global routes, and the ECO's for the nets it changed). Routing only the
# changed nets stopped on pins without access point (DRT-1231) at nets
# that the ECO had not touched, next to its new cells: on top-17
# (u_axi/w_data1_q[71] SE) a second attempt in the same session left 21
# signal nets open; on top-18, in a session of its own, the router stopped
# so on that pin and then, after the retry, on u_axi/order_q[4][1] SE
# (the scan enable of the north strip), with 88 new delay cells in the
# AXI master. A whole route from the guides is the flow's own routing
# step on the ECO's placement.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

set block [ord::get_db_block]

set handle [open $::env(RESULTS_DIR)/5_4_eco_nets.txt]
set touched_nets [read $handle]
close $handle
set nets {}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name in 5_4_eco.odb"
  }
  lappend nets $net
}
utl::info FLW 970 "eco_route: [llength $nets] nets to route again"

# --------------------------------------------------------------------------
# Global routes of the changed nets
# --------------------------------------------------------------------------
# eco.tcl destroyed their wires and, where it added cells, routed them
# globally; their guides are in the database. A changed net without a
# guide would be left open by the detailed router, so it stops the step.
if {[llength $nets]} {
  set unrouted {}
  set wired {}
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      lappend wired [$net getName]
    }
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $wired]} {
    error "eco_route: [llength $wired] changed nets still have wires: [lrange $wired 0 9]"
  }
  if {[llength $unrouted]} {
    error "eco_route: [llength $unrouted] changed nets without a global route: [lrange $unrouted 0 9]"
  }
}
remove_fillers

# --------------------------------------------------------------------------
# Detailed route of the whole top
# --------------------------------------------------------------------------
# A pass of threshold swaps alone changes no net, and keeps every wire.
if {[llength $nets]} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 971 "eco_route: wires of $destroyed nets destroyed, guides kept"
  detailed_route \
    -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 64 -verbose 1
}

# --------------------------------------------------------------------------
# Fill and supplies
# --------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
# global_connect skips a do-not-touch cell.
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

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
