# ==========================================================================
# clock_balance.tcl : taps and leaves against the partitions' latency
# ==========================================================================
# Sourced by a routed ECO
# (eco.tcl), with parasitics loaded. Collects the nets it changes, by
# name, in ::touched_nets.

# At the tree step the taps were delayed to the partitions' registers with
# wire estimates. In top-11 the north strip's registers came 30 to 65 ps
# late at global route and 67 to 125 ps late routed, so each tap's delay
# chain is shortened or lengthened here by the mean arrival of its
# registers, and then each leaf's pads.
source $::env(TOP_FLOW_DIR)/clock_procs.tcl
set block [ord::get_db_block]
set delay_step 25.0

# Buffers added here are named by the step (grt or routed), so that a later
# step finds them and adds its own under new names.
set stage [expr {[info exists ::balance_stage] ? $::balance_stage : "routed"}]
if {![info exists ::touched_nets]} {
  set ::touched_nets {}
}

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
# The views record the partition's latency without derate, and the pin
# arrivals here carry the 5% late derate of the SDC.
set target [expr {[mean_arrival $part_pins] + 1.05 * $part_latency}]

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

  # the delay buffers in front of the tap's loads, from the tree step and
  # from earlier balancing, latest first
  set chain {}
  foreach inst [$block getInsts] {
    if {[regexp "^clk_\[a-z\]+_delay_${name}_\[0-9\]+\$" [$inst getName]]} {
      set chain [linsert $chain 0 $inst]
    }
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
    lappend ::touched_nets [$input_net getName]
    incr removed
  }
  if {$steps < 0} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    unkept [lmap load $loads {$load getInst}] {
      delay_chain clk_${stage}_delay_$name $net $loads [expr {-$steps}] [$box xMin] [$box yMin]
    }
    lappend ::touched_nets [$net getName]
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
         && [regexp {^clk_([a-z]+_)?pad_} [[$driver getInst] getName]]} {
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
        lappend ::touched_nets [$pad_input getName]
        incr pads_removed
      }
    } elseif {$steps < 0} {
      set box [[$input getInst] getBBox]
      set net [$input getNet]
      unkept [list [$input getInst]] {
        delay_chain clk_${stage}_pad_$leaf_index $net [list $input] [expr {-$steps}] [$box xMin] [$box yMin]
      }
      lappend ::touched_nets [$net getName]
      incr pads_added [expr {-$steps}]
      incr leaf_index
    }
  }
}
utl::info FLW 983 "eco: leaf pads against $target ps, $pads_removed removed, $pads_added added"
