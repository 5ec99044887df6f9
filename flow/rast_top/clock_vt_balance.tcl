# ==========================================================================
# clock_vt_balance.tcl : the routed top's clock balanced by threshold swaps
# ==========================================================================
# Sourced by the routed ECO (eco.tcl) with the extracted parasitics read
# for the slow and fast scenes. Clock buffers take another threshold
# flavor against the extracted arrivals. The flavors share footprint and
# pins, so every routed wire stays. Clock gates and registers keep theirs.
#
# On routed top-13 the partition pins read 352.9 to 401.7 ps at SS, the H-tree's
# west arm 45 ps after its east arm, and the top taps' register means 520.6
# to 584.0 ps against the partitions' 538.5 ps (port skew 64.0 ps, hold
# -42.2 ps at FF behind m_axi_awready). The trunk and the H-tree's root
# therefore take SLVT, and the H-tree's half and column buffers the flavor
# that brings the latest partition pin earliest with the least spread. Each
# tap's tree is then walked from its riser or tap down, and each buffer takes
# the flavor that brings the mean arrival of the registers below it closest
# to the targets at both corners.

source $::env(TOP_FLOW_DIR)/clock_procs.tcl

namespace eval clock_vt {
  variable flavors {SL L R}
  variable swaps 0
}

proc clock_vt::stem_vt { master } {
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt]} {
    return [list $stem $vt]
  }
  return {}
}

# Only buffers and inverters change flavor.
proc clock_vt::swappable { inst } {
  set master [[$inst getMaster] getName]
  expr {[regexp {^(BUF|INV|HB)} $master] && [llength [stem_vt $master]]}
}

proc clock_vt::flavor { inst } {
  lindex [stem_vt [[$inst getMaster] getName]] 1
}

proc clock_vt::set_flavor { inst vt } {
  lassign [stem_vt [[$inst getMaster] getName]] stem old
  if {$old eq $vt} {
    return
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells [$inst getName]] ${stem}$vt
  $inst setDoNotTouch $kept
}

# Clock buffers driven by a net, through clock gates, and the register clock
# pins on the net and behind those gates.
proc clock_vt::fanout { net } {
  set buffers {}
  set registers {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    # the tree builder's dummy loads drive nothing
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set gated [$inst findITerm GCLK]
      if {$gated ne "NULL"} {
        if {[$gated getNet] ne "NULL"} {
          lappend queue [$gated getNet]
        }
      } elseif {[$master isSequential]} {
        lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[swappable $inst]} {
        lappend buffers $inst
      } else {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  list $buffers $registers
}

proc clock_vt::output_net { inst } {
  set output [$inst findITerm Y]
  expr {$output eq "NULL" ? "NULL" : [$output getNet]}
}

# Every register clock pin below a buffer.
proc clock_vt::registers_below { inst } {
  set registers {}
  set queue [list $inst]
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [fanout [output_net $node]] buffers regs
    lappend registers {*}$regs
    lappend queue {*}$buffers
  }
  return $registers
}

# The early arrival is the fast scene's (with the SDC's early derate, the
# same factor on every arc).
proc clock_vt::mean_early { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_min_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc clock_vt::spread { pins } {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# A slower flavor must leave the clock pins of its loads within the clock
# slew limit of 60 ps at TT, taken as 75 ps at SS (top-13's worst clock pin
# read 97.0 ps at TT and 126 ps at SS).
set clock_vt::slew_limit 75.0

proc clock_vt::load_slew { inst } {
  set worst 0.0
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return $worst
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin]} {
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
      }
    }
  }
  return $worst
}

# The flavor of one buffer that brings the mean of the pins below it
# closest to the targets, the larger miss of the slow and the fast scene.
# A delay chain is mostly cells and the H-tree's far ends mostly wire, and
# cells speed up more than wires at the fast corner: a tree balanced at the
# slow corner alone left the west strip 47 ps early and the north strip
# 30 ps late at the fast one (top-13).
proc clock_vt::aim { inst pins target } {
  variable flavors
  variable swaps
  variable early_target
  variable early_weight
  set start [flavor $inst]
  set start_slew [load_slew $inst]
  set best $start
  set best_error 1e9
  foreach vt $flavors {
    set_flavor $inst $vt
    if {$vt ne $start && [load_slew $inst] > max($::clock_vt::slew_limit, $start_slew)} {
      continue
    }
    set error [expr {max(abs([mean_arrival $pins] - $target),
                         $early_weight * abs([mean_early $pins] - $early_target))}]
    if {$error < $best_error - 0.5 || ($vt eq $start && $error < $best_error + 0.5)} {
      set best $vt
      set best_error $error
    }
  }
  set_flavor $inst $best
  if {$best ne $start} {
    incr swaps
  }
  return $best_error
}

# A tap's tree from its root buffers down, each buffer aimed in turn.
proc clock_vt::aim_tree { roots target } {
  set queue $roots
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set pins [registers_below $inst]
    if {[llength $pins]} {
      aim $inst $pins $target
    }
    lappend queue {*}[lindex [fanout [output_net $inst]] 0]
  }
}

proc clock_vt::report_taps { title taps target } {
  puts "clock_vt: $title (target [format %.1f $target] ps)"
  foreach {name roots} $taps {
    set pins {}
    foreach root $roots {
      lappend pins {*}[registers_below $root]
    }
    lassign [spread $pins] low high
    puts [format "clock_vt:   %-10s %5d registers, mean %6.1f, %6.1f to %6.1f ps, early mean %6.1f ps" \
      $name [llength $pins] [mean_arrival $pins] $low $high [mean_early $pins]]
  }
}

set clock_vt::block [ord::get_db_block]
proc clock_vt::inst { name } {
  set inst [$::clock_vt::block findInst $name]
  if {$inst eq "NULL"} {
    error "clock_vt_balance: no instance $name"
  }
  return $inst
}

# --------------------------------------------------------------------------
# Partition pins
# --------------------------------------------------------------------------
set clock_vt::part_pins [get_pins -of_objects [get_cells -filter "ref_name == rast_part"] -filter "name == clk"]
if {[llength $clock_vt::part_pins] != 8} {
  error "clock_vt_balance: [llength $clock_vt::part_pins] partition clock pins, 8 expected"
}

proc clock_vt::report_pins { title } {
  variable part_pins
  set words {}
  foreach pin $part_pins {
    lappend words [format "%s %.1f" [get_full_name [$pin instance]] [get_property $pin arrival_max_rise]]
  }
  lassign [spread $part_pins] low high
  puts [format "clock_vt: partition pins %s: %.1f to %.1f ps (%s)" $title $low $high [join $words ", "]]
}

# The cost of the H-tree's flavors: the latest pin, which sets the
# insertion, plus the pins' spread.
proc clock_vt::pin_cost {} {
  variable part_pins
  lassign [spread $part_pins] low high
  expr {2 * $high - $low}
}

clock_vt::report_pins "before"
foreach inst [$clock_vt::block getInsts] {
  if {[regexp {^clk_(trunk_[0-9]+|htree_root)$} [$inst getName]]} {
    clock_vt::set_flavor $inst SL
  }
}
set clock_vt::htree {clk_htree_west clk_htree_east clk_htree_column0 clk_htree_column1
                     clk_htree_column2 clk_htree_column3}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach name $clock_vt::htree {
    set inst [clock_vt::inst $name]
    set best [clock_vt::flavor $inst]
    set best_cost 1e9
    foreach vt $clock_vt::flavors {
      clock_vt::set_flavor $inst $vt
      set cost [clock_vt::pin_cost]
      if {$cost < $best_cost - 0.5} {
        set best $vt
        set best_cost $cost
      }
    }
    clock_vt::set_flavor $inst $best
  }
}
clock_vt::report_pins "after"
puts "clock_vt: H-tree flavors: [join [lmap name $clock_vt::htree {list $name [clock_vt::flavor [clock_vt::inst $name]]}] {, }]"

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------
set handle [open $::env(PART_ABSTRACT_DIR)/rast_part_latency.txt]
set clock_vt::part_latency [lindex [read $handle] 0]
close $handle

# The north and west taps hang from a riser each, which is aimed with its
# tap.
set clock_vt::taps {}
foreach inst [$clock_vt::block getInsts] {
  if {[regexp {^clk_top_tap_([a-z]+)([0-9]*)$} [$inst getName] -> strip index]} {
    set riser [$clock_vt::block findInst clk_riser[expr {$strip eq "west" ? "_west" : $index}]]
    set roots [list [expr {$riser ne "NULL" && $strip ne "middle" ? $riser : $inst}]]
    lappend clock_vt::taps $strip$index $roots
  }
}
set clock_vt::reg_roots [lindex [clock_vt::fanout [[$clock_vt::block findBTerm reg_clk] getNet]] 0]

set clock_vt::target [expr {[mean_arrival $clock_vt::part_pins] + 1.05 * $clock_vt::part_latency}]
set clock_vt::tap_pins {}
foreach {name roots} $clock_vt::taps {
  foreach root $roots {
    lappend clock_vt::tap_pins {*}[clock_vt::registers_below $root]
  }
}
clock_vt::report_taps "taps before" $clock_vt::taps $clock_vt::target
clock_vt::report_taps "register clock before" [list reg $clock_vt::reg_roots] $clock_vt::target

# The port budgets count from the registers' mean arrival at each corner,
# so the fast scene's target is the mean of the taps' registers there; it
# moves as the slow target is met, and two passes are made.
set clock_vt::early_weight 1.0
for {set pass 0} {$pass < 2} {incr pass} {
  set clock_vt::early_target [clock_vt::mean_early $clock_vt::tap_pins]
  foreach {name roots} $clock_vt::taps {
    clock_vt::aim_tree $roots $clock_vt::target
  }
}
# reg_clk's edges align with clk's, and the register file's crossings into
# the core are timed, so the register clock aims at the core clock's slow
# target. Its tree is a delay chain from its pin, which comes about 90 ps
# before the taps at FF whatever its flavors: aimed at both corners on
# top-14, it came 51 ps late at SS and left setup at -111.5 ps from the
# register file into u_perf.
set clock_vt::early_weight 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  clock_vt::aim_tree $clock_vt::reg_roots $clock_vt::target
}

clock_vt::report_taps "taps after" $clock_vt::taps $clock_vt::target
clock_vt::report_taps "register clock after" [list reg $clock_vt::reg_roots] $clock_vt::target
utl::info FLW 985 "clock_vt_balance: $clock_vt::swaps clock buffers of the taps' trees took another flavor"
