# ==========================================================================
# tree_post.tcl : SRAMs onto the register tree, then timing repair
# ==========================================================================

# --------------------------------------------------------------------------
# SRAM clock drivers on the register tree
# --------------------------------------------------------------------------
# Each SRAM gets a buffer of the leaf size beside its pins, fed from the
# input of the nearest free-running leaf buffer, so that its pins see about
# the registers' latency. A leaf behind a clock gate would stop the SRAM
# with the gate. Joined to the leaves themselves, up to 60 um away, the
# SRAMs' 25 fF pins were clocked up to 225 ps after the flops.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc free_running { net } {
  for { set hops 0 } { $hops < 32 } { incr hops } {
    if { [llength [$net getBTerms]] } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc centre { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [regexp {^SDF} [[[$iterm getInst] getMaster] getName]] } {
      if { [free_running $net] } {
        lappend leaves [[$net getFirstOutput] getInst]
      }
      break
    }
  }
}
if { ![llength $leaves] } {
  utl::error FLW 951 "tree: no free-running leaf for the SRAM clock pins"
}

set pins_of {}
foreach iterm $::sram_clock_pins {
  dict lappend pins_of [$iterm getInst] $iterm
}
set farthest 0
set count    0
dict for {sram pins} $pins_of {
  lassign [centre [[lindex $pins 0] getBBox]] x y
  set nearest  {}
  set distance inf
  foreach leaf $leaves {
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set d [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $d < $distance } {
      set distance $d
      set nearest  $leaf
    }
  }
  set farthest [expr { max($farthest, $distance) }]

  # at the pin edge; the legalizer takes it out of the keep-out
  set master [$nearest getMaster]
  set driver [odb::dbInst_create $block $master "sram_clock_driver_$count"]
  set box    [$sram getBBox]
  if { abs($x - [$box xMin]) < abs($x - [$box xMax]) } {
    $driver setLocation [expr { [$box xMin] - [$master getWidth] }] $y
  } else {
    $driver setLocation [$box xMax] $y
  }
  $driver setPlacementStatus PLACED

  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  [$driver findITerm A] connect [[$nearest findITerm A] getNet]
  [$driver findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  incr count
}
utl::info FLW 952 [format "tree: %d SRAMs on their own leaf buffers, farthest %.1f um from the tree's leaf" \
  $count [expr { double($farthest) / $dbu }]]

# --------------------------------------------------------------------------
# Port budgets from the tree, then setup and hold repair
# --------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
source $::env(FLOW_COMMON)/supplies.tcl

# slack after repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
