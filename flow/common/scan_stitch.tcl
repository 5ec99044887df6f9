# ==========================================================================
# scan_stitch.tcl : scan chains by location, by odb
# ==========================================================================
# Runs after global placement. Chain i runs from scan_in[i] to scan_out[i]
# through an equal share of the scan flops. SDFH has only QN, so each flop
# takes the previous one's QN on SI and the chain inverts at every stage.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
if { $buffer eq "NULL" } {
  utl::error FLW 940 "scan_stitch: no cell $::env(SCAN_PORT_BUFFER)"
}

# --------------------------------------------------------------------------
# Clock root of a pin, through clock gates, buffers and inverters
# --------------------------------------------------------------------------
proc clock_root { term } {
  set net [$term getNet]
  for { set hops 0 } { $hops < 64 && $net ne "NULL" } { incr hops } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return none
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^ICG} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return none
}

# --------------------------------------------------------------------------
# Scan flops and their positions
# --------------------------------------------------------------------------
set flops {}
set roots {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
                            [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  dict set roots [clock_root [$inst findITerm CLK]] 1
}
# With one clock there is no synchronizer, so any flop may end a chain.
if { [dict size $roots] != 1 } {
  utl::error FLW 941 "scan_stitch: flops on clocks [dict keys $roots]; chains are not assigned to clocks"
}
set count [llength $flops]
if { $count < $chains } {
  utl::error FLW 942 "scan_stitch: $count scan flops for $chains chains"
}

# --------------------------------------------------------------------------
# Order within a chain
# --------------------------------------------------------------------------
# Each chain takes a vertical strip of the flops. It runs down the strip's
# west half and back up its east half, each half in bands of about the
# flop pitch, in alternate directions, so both ends lie at the pin edge.
proc serpentine { members downward } {
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set width  [expr { max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) }]
  set height [expr { max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
  set bands  [expr { max(1, round(sqrt(double([llength $members]) * $height / $width))) }]
  set top    [tcl::mathfunc::max {*}$ys]
  set bottom [tcl::mathfunc::min {*}$ys]

  set banded {}
  foreach member $members {
    set band [expr { min($bands - 1, int(($top - [lindex $member 2]) * $bands / double($height))) }]
    if { !$downward } {
      set band [expr { $bands - 1 - $band }]
    }
    set x [lindex $member 1]
    lappend banded [list $band [expr { $band % 2 ? -$x : $x }] $member]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] { lindex $entry 2 }]
}

set by_x  [lsort -integer -index 1 $flops]
set short [expr { $count / $chains }]
set long  [expr { $count % $chains }]
set first 0
set order {}
for { set i 0 } { $i < $chains } { incr i } {
  set length [expr { $short + ($i < $long ? 1 : 0) }]
  set strip  [lrange $by_x $first [expr { $first + $length - 1 }]]
  set half   [expr { $length / 2 }]
  set west   [lrange $strip 0 [expr { $half - 1 }]]
  set east   [lrange $strip $half end]
  lappend order [concat [serpentine $west 1] [serpentine $east 0]]
  incr first $length
}

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------
# The flow buffers the ports before global placement, when the chain ports
# still drive nothing, so their buffers are made here at the pins.
proc port_buffer { block buffer name } {
  set bterm [$block findBTerm $name]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set core  [$block getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax] - [$buffer getWidth], [$box xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$buffer getHeight], [$box yMin])) }]
  set inst [odb::dbInst_create $block $buffer "scan_port_[string map {[ _ ] {}} $name]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------
set lengths {}
for { set i 0 } { $i < $chains } { incr i } {
  set in_port  [$block findBTerm "scan_in\[$i\]"]
  set out_port [$block findBTerm "scan_out\[$i\]"]
  if { $in_port eq "NULL" || $out_port eq "NULL" } {
    utl::error FLW 943 "scan_stitch: no port scan_in\[$i\] or scan_out\[$i\]"
  }

  # scan_in[i] through its buffer to the first SI
  set in_buffer [port_buffer $block $buffer "scan_in\[$i\]"]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set net [odb::dbNet_create $block "scan_chain${i}_in"]
  [$in_buffer findITerm Y] connect $net

  foreach member [lindex $order $i] {
    set flop [lindex $member 0]
    set si   [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out[i] low; the tie cell goes and the last QN drives it.
  set out_net [$out_port getNet]
  set ties    [$out_net getITerms]
  if { [llength $ties] != 1 || ![regexp {^TIE} [[[[lindex $ties 0] getInst] getMaster] getName]] } {
    utl::error FLW 945 "scan_stitch: scan_out\[$i\] is driven by other than one tie cell"
  }
  odb::dbInst_destroy [[lindex $ties 0] getInst]
  set out_buffer [port_buffer $block $buffer "scan_out\[$i\]"]
  [$out_buffer findITerm A] connect $net
  [$out_buffer findITerm Y] connect $out_net
  lappend lengths [llength [lindex $order $i]]
}

utl::info FLW 944 "scan_stitch: $count flops on $chains chains of [lsort -unique -integer $lengths] flops, clock [dict keys $roots]"
