# ==========================================================================
# eco_route.tcl : routing of the nets that the ECO changed
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set partition_master [[ord::get_db] findMaster rast_part]

# ==========================================================================
# Nets to route
# ==========================================================================

set handle [open $::env(RESULTS_DIR)/5_4_eco_nets.txt]
set changed_nets [read $handle]
close $handle

# Nets routed again because of a pin without access point in an earlier
# attempt, one a line: net, pin, attempt, and whether the net holds the
# pin or passes beside it. make starts each attempt in a new session.
set access_file $::env(RESULTS_DIR)/5_5_eco_access.txt
set access_nets [dict create]
if {[file exists $access_file]} {
  set handle [open $access_file]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 4} {
      dict set access_nets [lindex $line 0] [lrange $line 1 3]
    }
  }
  close $handle
}
set attempt $::env(ECO_ROUTE_ATTEMPT)

set nets {}
foreach name [lsort -unique [concat $changed_nets [dict keys $access_nets]]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 820 "eco_route: no net $name in 5_4_eco.odb"
  }
  lappend nets $net
}
utl::info FLW 821 "eco_route: attempt $attempt, [llength $changed_nets] changed nets and\
  [dict size $access_nets] nets on pins without access point"

# ==========================================================================
# Wires before
# ==========================================================================

proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set print [$wire count]
  for {set index 0} {$index < [$wire count]} {incr index} {
    set print [expr {($print * 31 + [$wire getOpcode $index] * 7 + [$wire getData $index]) % 4294967291}]
  }
  return $print
}

set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [wire_print $net]
  }
}

# ==========================================================================
# Global route of the changed nets
# ==========================================================================
# As in the closure ECO: the partitions are CORE masters while the global
# router runs, in the flow's closed regions. Each changed net loses its
# wires, and reconnecting its pins marks it for the incremental route.

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
source $::env(TOP_FLOW_DIR)/route_regions.tcl
$partition_master setType CORE
global_route -start_incremental -allow_congestion
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt
$partition_master setType BLOCK

set unrouted {}
foreach net $nets {
  if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 822 "eco_route: [llength $unrouted] nets without a global route: [lrange $unrouted 0 9]"
}

# ==========================================================================
# Detailed route
# ==========================================================================
# The fill cells are taken out for the router, as in the flow, and put
# back as they were, with their names.

set fill_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# A pin without access point (DRT-1231) stops the router, and the
# message names the pin in the log only. A pin of a net that is not routed
# again sends that net back to the router. A pin of a net that is, whose
# access the fixed wires around it block, sends back every net of the
# cells within 1 um of its cell, so that the router can move them. Either
# way make starts another attempt in a new session: a second route in the
# same session left nets open on top-17.
set router_log ""
set status [catch {
  # tee takes the command as a list and substitutes nothing in it
  tee -variable router_log [list detailed_route \
    -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 64 -verbose 1]
} message]
if {$status} {
  set log ""
  if {[file exists $::env(LOG_DIR)/5_5_eco_route_$attempt.log]} {
    set handle [open $::env(LOG_DIR)/5_5_eco_route_$attempt.log]
    set log [read $handle]
    close $handle
  }
  set matches [regexp -all -inline {Pin (\S+) does not have access point} "$router_log\n$log\n$message"]
  if {![llength $matches]} {
    error $message
  }
  set pin_name [lindex $matches end]

  # odb keeps the escapes of bus brackets in instance names
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin_name]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 823 "eco_route: no connected pin $pin_name"
  }
  set net [$iterm getNet]
  set added {}
  if {[lsearch -exact $nets $net] < 0} {
    lappend added [list [$net getName] $pin_name $attempt on]
  } else {
    set box [[$iterm getInst] getBBox]
    set margin $dbu
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $margin || [$other xMin] > [$box xMax] + $margin ||
          [$other yMax] < [$box yMin] - $margin || [$other yMin] > [$box yMax] + $margin} {
        continue
      }
      foreach other_iterm [$inst getITerms] {
        set other_net [$other_iterm getNet]
        if {$other_net ne "NULL" && ![$other_net isSpecial] && [lsearch -exact $nets $other_net] < 0} {
          lappend added [list [$other_net getName] $pin_name $attempt beside]
        }
      }
    }
  }
  set added [lsort -unique $added]
  if {![llength $added]} {
    utl::error FLW 826 "eco_route: $pin_name has no access point, and every net around it is routed again"
  }
  set handle [open $access_file a]
  foreach item $added {
    puts $handle $item
  }
  close $handle
  utl::warn FLW 824 "eco_route: $pin_name has no access point; [llength $added] more nets are routed\
    again in attempt [expr {$attempt + 1}]"
  exit 3
}

foreach item $fill_cells {
  lassign $item name master x y orient
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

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
check_placement -verbose

# ==========================================================================
# Nets routed again
# ==========================================================================
# Each net whose wires differ from the placed database's, with the reason.

set handle [open $::env(RESULTS_DIR)/5_5_eco_rerouted.txt w]
set counts [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set print [wire_print $net]
  if {[dict exists $before $name] && [dict get $before $name] eq $print} {
    continue
  }
  if {[dict exists $access_nets $name]} {
    lassign [dict get $access_nets $name] pin_name pin_attempt place
    set reason "no access point at $pin_name ($place the net) in attempt $pin_attempt (DRT-1231)"
  } elseif {[lsearch -exact $changed_nets $name] >= 0} {
    set reason "pins changed by the ECO"
  } else {
    set reason "moved by the detailed router beside the nets routed again"
  }
  dict incr counts $reason
  puts $handle [format "%-48s %s" $name $reason]
}
close $handle
dict for {reason count} $counts {
  utl::info FLW 825 "eco_route: $count nets routed again: $reason"
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
