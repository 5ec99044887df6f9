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

# Cells as they stand, to find what the ECO adds, resizes or moves
set start_state [dict create]
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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
# Taps against the routed latency
# ==========================================================================
# At the tree step the taps were delayed to the partitions' registers with
# wire estimates. Routed, the north strip's registers came 94 ps late
# (top-11), so each tap's delay chain is shortened or lengthened here by
# the extracted mean arrival of its registers.
source $::env(TOP_FLOW_DIR)/clock_procs.tcl
set delay_step 25.0
set touched_nets {}

# The trunk, tap and delay cells are kept from the resizer, and a kept
# cell's pins cannot be moved to another net.
proc unkept { insts body } {
  set kept [lmap inst $insts {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  uplevel 1 $body
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

set handle [open $::env(PART_ABSTRACT_DIR)/rast_part_latency.txt]
set part_latency [lindex [read $handle] 0]
close $handle
set part_pins [get_pins -of_objects [get_cells -filter "ref_name == rast_part"] -filter "name == clk"]
set target [expr {[mean_arrival $part_pins] + $part_latency}]

set roots {}
foreach inst [$block getInsts] {
  if {[string match clk_top_tap_* [$inst getName]]} {
    lappend roots [list [string range [$inst getName] 12 end] [[$inst findITerm Y] getNet] [$inst getBBox]]
  }
}
set reg_port [$block findBTerm reg_clk]
lappend roots [list reg [$reg_port getNet] [$reg_port getBBox]]

foreach root $roots {
  lassign $root name net box
  set registers {}
  foreach leaf [clock_leaves $net] {
    lappend registers {*}[lindex $leaf 1]
  }
  if {![llength $registers]} {
    continue
  }
  set mean  [mean_arrival $registers]
  set steps [expr {int(round(($mean - $target) / $delay_step))}]

  # the chain's buffers from the last one back
  set chain {}
  for {set index 0} {[set inst [$block findInst clk_top_delay_${name}_$index]] ne "NULL"} {incr index} {
    set chain [linsert $chain 0 $inst]
  }
  set removed 0
  foreach inst $chain {
    if {$removed >= $steps} {
      break
    }
    set input_net  [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$output_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    unkept [lmap load $loads {$load getInst}] {
      foreach load $loads {
        $load disconnect
        $load connect $input_net
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend touched_nets [$input_net getName]
    incr removed
  }
  if {$steps < 0} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    unkept [lmap load $loads {$load getInst}] {
      delay_chain clk_eco_delay_$name $net $loads [expr {-$steps}] [$box xMin] [$box yMin]
    }
    lappend touched_nets [$net getName]
  }
  utl::info FLW 981 [format "eco: %-8s registers at %.1f ps against %.1f ps, %d delay buffers removed, %d added" \
    $name $mean $target $removed [expr {max(-$steps, 0)}]]
}

# Leaves below a late tap with no delay chain left, such as the north
# strip's, lose their pad buffers, and early leaves get more.
proc leaf_pads { input } {
  set pads {}
  set net [$input getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"
         && [regexp {^clk_(pad|eco_pad)_} [[$driver getInst] getName]]} {
    lappend pads [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $pads
}

set pads_removed 0
set pads_added   0
set leaf_index   0
foreach root $roots {
  foreach leaf [clock_leaves [lindex $root 1]] {
    lassign $leaf input registers
    set steps [expr {int(round(([mean_arrival $registers] - $target) / $delay_step))}]
    if {$steps > 0} {
      foreach pad [lrange [leaf_pads $input] 0 [expr {$steps - 1}]] {
        set pad_input [[$pad findITerm A] getNet]
        set pad_output [[$pad findITerm Y] getNet]
        set loads [lmap iterm [$pad_output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        unkept [lmap load $loads {$load getInst}] {
          foreach load $loads {
            $load disconnect
            $load connect $pad_input
          }
        }
        $pad setDoNotTouch 0
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_output
        lappend touched_nets [$pad_input getName]
        incr pads_removed
      }
    } elseif {$steps < 0} {
      set box [[$input getInst] getBBox]
      set net [$input getNet]
      unkept [list [$input getInst]] {
        delay_chain clk_eco_pad_$leaf_index $net [list $input] [expr {-$steps}] [$box xMin] [$box yMin]
      }
      lappend touched_nets [$net getName]
      incr pads_added [expr {-$steps}]
      incr leaf_index
    }
  }
}
utl::info FLW 983 "eco: leaf pads against $target ps, $pads_removed removed, $pads_added added"

# ==========================================================================
# Slew, capacitance, setup and hold
# ==========================================================================
repair_design -verbose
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
      && [lindex [dict get $start_state $name] 0] eq [[$inst getMaster] getName]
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
      [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -placement
report_state "after, placement estimates for the changed nets"

# --------------------------------------------------------------------------
# Write
# --------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
