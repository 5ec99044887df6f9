# ==========================================================================
# eco_apply.tcl : netlist change placed on the released top
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design release_final.odb release_final.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

set report [open $::env(RESULTS_DIR)/5_4_eco_report.txt w]

# Incremental global route, opened before any edit as in the closure ECO,
# so that every net that the edits create or change gets its guides. The
# partitions are CORE masters while the global router runs, in the flow's
# closed regions. Nets made before the router is opened get no guides.
set partition_master [[ord::get_db] findMaster rast_part]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
source $::env(TOP_FLOW_DIR)/route_regions.tcl
$partition_master setType CORE
global_route -start_incremental -allow_congestion
$partition_master setType BLOCK
proc note {text} {
  puts $::report $text
  utl::info FLW 801 "eco_apply: $text"
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ==========================================================================
# Start state
# ==========================================================================

proc worst_slacks {} {
  estimate_parasitics -placement
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
set start_slacks [worst_slacks]

set start_state [dict create]
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# ==========================================================================
# Change list
# ==========================================================================

set flops       {}
set cells       {}
set connections {}
set removals    {}
set change_nets {}
set new_nets    {}
set figures     [dict create]
proc eco_flop {name master clock pins} {
  lappend ::flops [list $name $master $clock $pins]
}
proc eco_cell {name master pins} {
  lappend ::cells [list $name $master $pins]
}
proc eco_connect {name pin net} {
  lappend ::connections [list $name $pin $net]
}
proc eco_remove {name reason} {
  lappend ::removals [list $name $reason]
}
proc eco_new_nets {names} {
  set ::new_nets $names
}
proc eco_nets {names} {
  set ::change_nets $names
}
proc eco_figure {name value} {
  dict set ::figures $name $value
}
source $::env(ECO_CHANGE)

proc find_or_create_net {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {[lsearch -exact $::new_nets $name] < 0} {
    utl::error FLW 812 "eco_apply: no net $name in the released database"
  }
  return [odb::dbNet_create $::block $name]
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 802 "eco_apply: no master $name"
  }
  return $master
}

# ==========================================================================
# Netlist edits
# ==========================================================================

# next states moved
foreach item $connections {
  lassign $item name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 803 "eco_apply: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_or_create_net $net_name]
  note "reconnected $name/$pin from [$old_net getName] to $net_name"
}

# replaced cells
set removed_cells {}
set emptied_nets {}
foreach item $removals {
  lassign $item name reason
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 804 "eco_apply: no instance $name to remove"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend emptied_nets [[$iterm getNet] getName]
    }
  }
  lappend removed_cells [list $name [[$inst getMaster] getName] $reason]
  odb::dbInst_destroy $inst
}

# new cells and flops
set new_insts {}
foreach item $cells {
  lassign $item name master_name pins
  set inst [odb::dbInst_create $block [master $master_name] $name]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [find_or_create_net $net_name]
  }
  lappend new_insts $inst
}
set new_flops {}
foreach item $flops {
  lassign $item name master_name clock pins
  set inst [odb::dbInst_create $block [master $master_name] $name]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [find_or_create_net $net_name]
  }
  lappend new_insts $inst
  lappend new_flops [list $inst $clock]
}

# nets left without pins
set destroyed_nets {}
foreach name [lsort -unique $emptied_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    lappend destroyed_nets $name
    odb::dbNet_destroy $net
  }
}
note "[llength $cells] cells and [llength $flops] flops added, [llength $removed_cells] cells removed,\
  [llength $destroyed_nets] nets left without pins destroyed"

# ==========================================================================
# Free sites
# ==========================================================================
# Rows as sorted segments of placed cells. Fill cells count as free, so a
# new cell takes fill cells' places and no other cell moves.

# New cells stay in the west strip, whose lower part below the north strip
# hangs on the west clock tap (flow/rast_top/clock.tcl).
source $::env(TOP_FLOW_DIR)/outline.tcl
set part_master [[ord::get_db] findMaster rast_part]
set layout [outline::layout [expr {double([$part_master getWidth]) / $dbu}] \
              [expr {double([$part_master getHeight]) / $dbu}]]
lassign [lmap value [dict get $layout west] {expr {round($value * $dbu)}}] west_x0 west_y0 west_x1 west_y1
set north_y0 [expr {round([lindex [dict get $layout north] 1] * $dbu)}]

set window 60.0
set cut_penalty [expr {round(10.0 * $dbu)}]

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# rows of the west strip
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set box  [$row getBBox]
  set site [[$row getSite] getWidth]
  set row_x0 [expr {max([$box xMin], [$box xMin] + (($west_x0 - [$box xMin] + $site - 1) / $site) * $site)}]
  set row_x1 [expr {min([$box xMax], $west_x1)}]
  if {$row_x1 - $row_x0 >= $site} {
    dict set rows $row_y [list $row_x0 $row_x1 [$row getOrient] $site {}]
  }
  set row_height [[$row getSite] getHeight]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $west_x0 || [$box xMin] >= $west_x1} {
    continue
  }
  for {set row_y [$box yMin]} {$row_y < [$box yMax]} {incr row_y $row_height} {
    if {[dict exists $rows $row_y]} {
      set row [dict get $rows $row_y]
      lset row 4 end+1 [list [$box xMin] [$box xMax] [$inst getName] [is_fill $inst]]
      dict set rows $row_y $row
    }
  }
}
dict for {row_y row} $rows {
  lset row 4 [lsort -integer -index 0 [lindex $row 4]]
  dict set rows $row_y $row
}

# Best place for one cell: a run of fill cells and empty sites in a row
# near the target. Each fill cell that it takes costs 1 um and each one cut
# in two 10 um, so that whole fill cells are taken where they can be.
proc place_cell {inst x y} {
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  foreach window [list 5.0 15.0 $::window] {
    set limit [expr {round($window * $::dbu)}]
    dict for {row_y row} $::rows {
      if {abs($row_y - $y) > $limit} {
        continue
      }
      lassign $row row_x0 row_x1 orient site segments
      set runs {}
      set run [list $row_x0 {}]
      foreach segment $segments {
        lassign $segment seg_x0 seg_x1 name fill
        if {$seg_x1 <= $row_x0 || $seg_x0 >= $row_x1} {
          continue
        }
        if {$fill} {
          lset run 1 end+1 [list $seg_x0 $seg_x1]
          continue
        }
        if {$seg_x0 > [lindex $run 0]} {
          lappend runs [list [lindex $run 0] $seg_x0 [lindex $run 1]]
        }
        set run [list $seg_x1 {}]
      }
      if {$row_x1 > [lindex $run 0]} {
        lappend runs [list [lindex $run 0] $row_x1 [lindex $run 1]]
      }
      foreach run $runs {
        lassign $run run_x0 run_x1 fills
        if {$run_x1 - $run_x0 < $width} {
          continue
        }
        set edges [list $run_x0 $run_x1]
        foreach fill $fills {
          lappend edges {*}$fill
        }
        foreach edge [lsort -unique -integer $edges] {
          foreach start [list $edge [expr {$edge - $width}]] {
            set end [expr {$start + $width}]
            if {$start < $run_x0 || $end > $run_x1 || ($start - $row_x0) % $site} {
              continue
            }
            set distance [expr {abs($start + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
            if {$distance > $limit} {
              continue
            }
            set taken 0
            set cuts 0
            foreach fill $fills {
              lassign $fill fill_x0 fill_x1
              if {$fill_x1 > $start && $fill_x0 < $end} {
                incr taken
                if {$fill_x0 < $start || $fill_x1 > $end} {
                  incr cuts
                }
              }
            }
            set cost [expr {$distance + $taken * $::dbu + $cuts * $::cut_penalty}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $row_y $start $orient $distance]
            }
          }
        }
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 805 "eco_apply: no free sites within $::window um of ([um $x], [um $y]) for [$inst getName]"
  }
  lassign $best cost row_y start orient distance
  set end [expr {$start + $width}]
  set row [dict get $::rows $row_y]
  set kept {}
  foreach segment [lindex $row 4] {
    lassign $segment seg_x0 seg_x1 name fill
    if {$fill && $seg_x1 > $start && $seg_x0 < $end} {
      set fill_inst [$::block findInst $name]
      lappend ::removed_fill [list $name [[$fill_inst getMaster] getName]]
      odb::dbInst_destroy $fill_inst
      continue
    }
    lappend kept $segment
  }
  lappend kept [list $start $end [$inst getName] 0]
  lset row 4 [lsort -integer -index 0 $kept]
  dict set ::rows $row_y $row
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  return [list [um $start] [um $row_y] $orient [format %.1f [expr {double($distance) / $::dbu}]]]
}

# Target of a new cell: the mean of the placed drivers of its inputs and
# the placed loads of its outputs.
proc target_of {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced] || [$other isOutputSignal] == [$iterm isOutputSignal]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
  set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
  return [list [expr {min(max($x, $::west_x0), $::west_x1)}] $y]
}

# clock port behind a clock pin, empty behind a gate
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set name [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|CKBUF)} $name]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && [lsearch -exact $new_insts $inst] < 0} {
    lappend scan_flops [list $inst [clock_root [$inst findITerm CLK]]]
  }
}

# flops of a clock in the west strip (below the north strip where
# below_north is 1), nearest to (x, y) first
proc flops_by_distance {x y clock below_north} {
  set found {}
  foreach item $::scan_flops {
    lassign $item flop root
    lassign [$flop getLocation] flop_x flop_y
    if {$root ne $clock || $flop_x >= $::west_x1 || ($below_north && $flop_y >= $::north_y0)} {
      continue
    }
    lappend found [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $flop]
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}


# Clock leaf of a new flop: that of the nearest flop of its clock on the
# west tap, and the box of the leaf's sinks. The flop is placed inside the
# box, since a flop beyond the leaf's last sink lengthens the leaf's wire
# and its slew (79.5 ps at TT on run top-22, with the flop 34 um beyond).
proc leaf_of {inst clock x y} {
  set clock_flop [lindex [flops_by_distance $x $y $clock 1] 0]
  if {$clock_flop eq ""} {
    utl::error FLW 811 "eco_apply: no flop on $clock's west leaves for [$inst getName]"
  }
  set leaf [[$clock_flop findITerm CLK] getNet]
  set box {}
  foreach iterm [$leaf getITerms] {
    set sink [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![$sink isPlaced]} {
      continue
    }
    set sink_box [$sink getBBox]
    if {$box eq ""} {
      set box [list [$sink_box xMin] [$sink_box yMin] [$sink_box xMax] [$sink_box yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$sink_box xMin])}] [expr {min($y0, [$sink_box yMin])}] \
                    [expr {max($x1, [$sink_box xMax])}] [expr {max($y1, [$sink_box yMax])}]]
    }
  }
  return [list $clock_flop $leaf $box]
}

# ==========================================================================
# Placement of the new cells
# ==========================================================================
# Each round places the unplaced cell with the most placed neighbours.

set removed_fill {}
set unplaced $new_insts
set flop_clocks [dict create]
set flop_leaves [dict create]
foreach item $new_flops {
  dict set flop_clocks {*}$item
}
while {[llength $unplaced]} {
  set best ""
  set best_count -2
  foreach inst $unplaced {
    set target [target_of $inst]
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        foreach other [$net getITerms] {
          if {[[$other getInst] isPlaced] && [$other getInst] ne $inst
              && [$other isOutputSignal] != [$iterm isOutputSignal]} {
            incr count
          }
        }
      }
    }
    if {![llength $target]} {
      set count -1
    }
    if {$count > $best_count} {
      set best $inst
      set best_count $count
    }
  }
  set target [target_of $best]
  if {![llength $target]} {
    utl::error FLW 806 "eco_apply: [$best getName] has no placed neighbour"
  }
  if {[dict exists $flop_clocks $best]} {
    # a flop goes inside the box of its clock leaf's sinks
    lassign [leaf_of $best [dict get $flop_clocks $best] {*}$target] clock_flop leaf box
    dict set flop_leaves $best [list $clock_flop $leaf]
    lassign $target x y
    lassign $box x0 y0 x1 y1
    set target [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
    note "[$best getName]: clock leaf [$leaf getName] with its sinks in ([um $x0], [um $y0]) to\
      ([um $x1], [um $y1]); placement target ([um $x], [um $y]) taken to ([um [lindex $target 0]],\
      [um [lindex $target 1]])"
  }
  set placed [place_cell $best {*}$target]
  note "placed [$best getName] ([[$best getMaster] getName]) at $placed"
  set unplaced [lsearch -all -inline -not -exact $unplaced $best]
}

# ==========================================================================
# Clock leaves and scan chains of the new flops
# ==========================================================================

# the scan input (or scan_out port) that a flop's output feeds, through
# buffers and delay cells only
proc next_scan_pin {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    set net [lindex $nets $index]
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    foreach iterm [$net getITerms] {
      set name [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$name eq "SI"} {
        return $iterm
      }
      if {$name eq "A" && [regexp {^(BUF|HB)} $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc chain_end {flop} {
  for {set hops 0} {$hops < 5000} {incr hops} {
    set pin [next_scan_pin $flop]
    if {$pin eq ""} {
      return "an open end after [$flop getName]"
    }
    if {[string match *dbBTerm* $pin]} {
      return [$pin getName]
    }
    set flop [$pin getInst]
  }
  return "no end"
}

set chain_changes {}
foreach item $new_flops {
  lassign $item inst clock
  # clock leaf chosen at placement, and the scan enable of the flop whose
  # leaf it is
  lassign [dict get $flop_leaves $inst] clock_flop leaf
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$clock_flop findITerm SE] getNet]

  # the nearest flop of the same clock that a scan input follows
  set neighbour ""
  lassign [$inst getLocation] x y
  foreach flop [lrange [flops_by_distance $x $y $clock 0] 0 19] {
    set next [next_scan_pin $flop]
    if {$next ne "" && ![string match *dbBTerm* $next]} {
      set neighbour $flop
      break
    }
  }
  if {$neighbour eq ""} {
    utl::error FLW 807 "eco_apply: no chained flop on $clock near [$inst getName]"
  }

  # after the neighbour in its chain: its scan path feeds the new flop,
  # whose output feeds the next scan input
  set scan_net [$next getNet]
  $next disconnect
  [$inst findITerm SI] connect $scan_net
  $next connect [[$inst findITerm QN] getNet]
  lappend chain_changes [list [$inst getName] [$neighbour getName] [[$next getInst] getName]]
  note "[$inst getName]: clock leaf [$leaf getName] (as [$clock_flop getName]),\
    scan enable [[[$inst findITerm SE] getNet] getName], chain [chain_end $inst]\
    between [$neighbour getName] and [[$next getInst] getName]"
}

# ==========================================================================
# Fill and supplies
# ==========================================================================

# removed cells leave empty sites
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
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

# ==========================================================================
# Timing of the new paths
# ==========================================================================
# Placement estimates for every net, slow corner for setup and fast for
# hold. A hold miss gets a delay cell in front of its endpoint, as in the
# closure ECO (flow/rast_top/eco.tcl).

proc new_endpoints {} {
  set pins {}
  foreach item $::new_flops {
    set name [[lindex $item 0] getName]
    lappend pins $name/D $name/SI
  }
  foreach item $::connections {
    lappend pins "[lindex $item 0]/[lindex $item 1]"
  }
  foreach item $::chain_changes {
    lappend pins "[lindex $item 2]/SI"
  }
  return $pins
}

proc endpoint_slack {pin delay scene} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -scenes $scene]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_new_paths {title} {
  puts $::report "\n$title"
  puts $::report [format "  %-52s %10s %10s" endpoint "setup SS" "hold FF"]
  foreach pin [new_endpoints] {
    set setup [endpoint_slack $pin max slow]
    set hold  [endpoint_slack $pin min fast]
    puts $::report [format "  %-52s %10s %10s" $pin \
      [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
  }
}

estimate_parasitics -placement
report_new_paths "new paths, placement estimates"

set hold_margin $::env(ECO_HOLD_MARGIN)
set delay_cells 0
for {set round 0} {$round < 3} {incr round} {
  set fixes {}
  foreach pin [new_endpoints] {
    set hold [endpoint_slack $pin min fast]
    if {$hold eq "" || $hold >= $hold_margin} {
      continue
    }
    set setup [endpoint_slack $pin max slow]
    if {$setup ne "" && $setup < 30.0} {
      utl::warn FLW 809 [format "eco_apply: %s, hold %.1f ps, setup %.1f ps leaves no room for a delay cell" \
        $pin $hold $setup]
      continue
    }
    lappend fixes [list $pin $hold]
  }
  if {![llength $fixes]} {
    break
  }
  foreach fix $fixes {
    lassign $fix pin hold
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -load_pins [get_pins $pin] -buffer_cell HB1xp67_ASAP7_75t_L \
      -location [list [um $x] [um $y]] -buffer_name point_drop_hold_ -net_name point_drop_hold_net_
    # the tool appends a number to the names given
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    $inst setPlacementStatus NONE
    lappend new_insts $inst
    set placed [place_cell $inst $x $y]
    note [format "hold %.1f ps at %s: delay cell %s at %s" $hold $pin [$inst getName] $placed]
    incr delay_cells
  }
  estimate_parasitics -placement
}
if {$delay_cells} {
  global_connect
  report_new_paths "new paths after $delay_cells delay cells"
}

lassign $start_slacks start_setup start_hold
lassign [worst_slacks] end_setup end_hold
note [format "worst slack of the top, placement estimates: setup %.1f ps before, %.1f ps after;\
  hold %.1f ps before, %.1f ps after" $start_setup $end_setup $start_hold $end_hold]

# ==========================================================================
# Checks
# ==========================================================================

check_placement -verbose

set moved {}
set gone {}
foreach name [dict keys $start_state] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend gone $name
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start_state $name]} {
    lappend moved $name
  }
}
set expected_gone [concat [lmap item $removed_cells {lindex $item 0}] [lmap item $removed_fill {lindex $item 0}]]
set unexpected [lmap name $gone {expr {[lsearch -exact $expected_gone $name] >= 0 ? [continue] : $name}}]
if {[llength $moved] || [llength $unexpected]} {
  utl::error FLW 810 "eco_apply: [llength $moved] cells moved or resized ([lrange $moved 0 4]),\
    [llength $unexpected] removed outside the change ([lrange $unexpected 0 4])"
}
note "no cell of the release moved, resized or turned; [llength $gone] removed as listed"

# Fill cells are not counted among the cells added or removed.
set added {}
set added_fill {}
foreach inst [$block getInsts] {
  if {![dict exists $start_state [$inst getName]]} {
    if {[is_fill $inst]} {
      lappend added_fill [list [$inst getName] [[$inst getMaster] getName]]
    } else {
      lappend added [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
}

# ==========================================================================
# Nets to route again
# ==========================================================================
# Nets whose pins changed or moved: the change list's, less the destroyed
# ones, and those of the new flops' clock, scan enable and chain links
# and of the delay cells.

set touched {}
foreach name $change_nets {
  if {[$block findNet $name] ne "NULL"} {
    lappend touched $name
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]
set handle [open $::env(RESULTS_DIR)/5_4_eco_nets.txt w]
puts $handle $touched
close $handle

# ==========================================================================
# Record
# ==========================================================================

puts $report "\ncells removed"
foreach item $removed_cells {
  puts $report [format "  %-40s %-24s %s" {*}$item]
}
foreach item $removed_fill {
  puts $report [format "  %-40s %-24s %s" {*}$item "fill cell under a new cell"]
}
puts $report "\ncells added"
foreach item [concat $added $added_fill] {
  puts $report [format "  %-40s %s" {*}$item]
}
puts $report "\nfigures (the change list's in brackets), fill cells left out"
puts $report [format "  cells_added    %4d  (%s)" [llength $added] [dict get $figures cells_added]]
puts $report [format "  cells_removed  %4d  (%s)" [llength $removed_cells] [dict get $figures cells_removed]]
puts $report [format "  nets_rerouted  %4d  (%s)" [expr {[llength $touched] + [llength $destroyed_nets]}] \
  [dict get $figures nets_rerouted]]
close $report

# guides of the new and changed nets
$partition_master setType CORE
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_apply.rpt
$partition_master setType BLOCK

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
