# ==========================================================================
# part_floorplan.tcl : placed partition against floorplan and scan targets
# ==========================================================================
# PLACED_ODB=DB.odb PART_CONFIG=flow/rast_part/config.mk openroad -exit
# part_floorplan.tcl. The targets come from the locked limits and the
# specification's floorplan; the flow settings must agree with them.

set failures 0
proc verdict { name ok detail } {
  upvar #0 failures failures
  puts [format "  %-4s %-22s %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
  if { !$ok } {
    incr failures
  }
}

proc stop { message } {
  puts "part_floorplan: $message"
  puts "PART_FLOORPLAN FAIL"
  exit 1
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
if { ![info exists ::env(PLACED_ODB)] } {
  stop "PLACED_ODB names no database"
}
set odb $::env(PLACED_ODB)
if { ![file isfile $odb] } {
  stop "no database $odb"
}
if { ![info exists ::env(PART_CONFIG)] || ![file isfile $::env(PART_CONFIG)] } {
  stop "PART_CONFIG does not name the flow's config.mk"
}
set limits [file join [file dirname $::env(PART_CONFIG)] ../../signoff/rast_part.limits.toml]
if { ![file isfile $limits] } {
  stop "no limits file $limits"
}

# flow settings, as written in config.mk
set settings {}
set handle [open $::env(PART_CONFIG)]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value] } {
    dict set settings $key $value
  }
}
close $handle
foreach key {PART_UTILIZATION MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if { ![dict exists $settings $key] } {
    stop "config.mk sets no $key"
  }
}

set handle [open $limits]
set limits_text [read $handle]
close $handle
if { ![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer] } {
  stop "the limits give no routing top_layer"
}

read_db $odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um { value } {
  upvar #0 dbu dbu
  expr { double($value) / $dbu }
}
puts "part_floorplan: $odb"

# --------------------------------------------------------------------------
# Utilization: cells, taps and SRAMs over the core
# --------------------------------------------------------------------------
set target 53.0
set used   0.0
set srams  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_ANTENNACELL} } {
    continue
  }
  set used [expr { $used + [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getName] eq "fakeregfile_128x64" } {
    regexp {sram(\d+)$} [$inst getName] -> number
    dict set srams $number $inst
  }
}
set core_area   [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * $used / $core_area }]
verdict utilization [expr { $utilization <= $target && [dict get $settings PART_UTILIZATION] == $target }] \
  [format "%.1f%% of %.0f um2 (target %.0f%%, flow sizes for %s%%)" $utilization $core_area $target \
    [dict get $settings PART_UTILIZATION]]

# --------------------------------------------------------------------------
# SRAM pairs and their orientation
# --------------------------------------------------------------------------
set pairs_ok [expr { [lsort -integer [dict keys $srams]] eq {0 1 2 3 4 5 6 7} }]
set detail   "SRAMs [lsort -integer [dict keys $srams]]"
if { $pairs_ok } {
  set last_x [$core xMin]
  for { set b 0 } { $b < 4 } { incr b } {
    set west [dict get $srams $b]
    set east [dict get $srams [expr { $b + 4 }]]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set pair_ok [expr { [$west getOrient] eq "R0" && [$east getOrient] eq "MY"
                        && [$west_box xMax] == [$east_box xMin]
                        && [$west_box xMin] > $last_x && [$east_box xMax] < [$core xMax]
                        && [um [expr { [$west_box yMin] - [$core yMin] }]] < 0.27
                        && [$west_box yMin] == [$east_box yMin]
                        && [$west getPlacementStatus] in {FIRM LOCKED} }]
    if { !$pair_ok } {
      set pairs_ok 0
      append detail ", pair $b is not back to back at the south edge"
    }
    set last_x [$east_box xMax]
  }
}
verdict macro_orientation $pairs_ok "$detail, b in R0 and b + 4 in MY"

# --------------------------------------------------------------------------
# Keep-outs around the SRAMs
# --------------------------------------------------------------------------
# Each SRAM and its halo must hold no row and lie under a placement
# blockage. Cells are held to it once they are legalized, which global
# placement alone does not do.
set halo_x [expr { round([dict get $settings MACRO_ROWS_HALO_X] * $dbu) }]
set halo_y [expr { round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu) }]
set keeps {}
dict for {number sram} $srams {
  set box [$sram getBBox]
  lappend keeps [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
                      [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
}
proc overlaps { box keep } {
  expr { [$box xMax] > [lindex $keep 0] && [$box xMin] < [lindex $keep 2]
         && [$box yMax] > [lindex $keep 1] && [$box yMin] < [lindex $keep 3] }
}

set rows_inside 0
foreach row [$block getRows] {
  foreach keep $keeps {
    if { [overlaps [$row getBBox] $keep] } {
      incr rows_inside
    }
  }
}
set uncovered 0
foreach keep $keeps {
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMin] <= [lindex $keep 0] && [$box yMin] <= [lindex $keep 1]
         && [$box xMax] >= [lindex $keep 2] && [$box yMax] >= [lindex $keep 3] } {
      set covered 1
    }
  }
  if { !$covered } {
    incr uncovered
  }
}

set site       [[lindex [$block getRows] 0] getSite]
set legal      1
set intruders  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { ([$box yMin] - [$core yMin]) % [$site getHeight] || ([$box xMin] - [$core xMin]) % [$site getWidth] } {
    set legal 0
  }
  foreach keep $keeps {
    if { [overlaps $box $keep] } {
      lappend intruders [$inst getName]
    }
  }
}
verdict keep_outs [expr { $halo_x > 0 && $halo_y > 0 && $rows_inside == 0 && $uncovered == 0
                          && (!$legal || [llength $intruders] == 0) }] \
  [format "%.2f x %.2f um halo: %d rows inside, %d SRAMs without a blockage, %d cells inside (%s)" \
    [um $halo_x] [um $halo_y] $rows_inside $uncovered [llength $intruders] \
    [expr { $legal ? "legalized" : "not legalized yet, not judged" }]]

# --------------------------------------------------------------------------
# Pins on the north edge, clock at its middle, tile buses over their pairs
# --------------------------------------------------------------------------
set off_edge {}
set centres  {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  set box   [lindex $boxes 0]
  if { [$box yMax] != [$die yMax] || [[$box getTechLayer] getName] ne "M5" } {
    lappend off_edge [$bterm getName]
  }
  dict set centres [$bterm getName] [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
}
set clock_offset [um [expr { abs([dict get $centres clk] - ([$die xMin] + [$die xMax]) / 2.0) }]]
verdict pin_sides [expr { [llength $off_edge] == 0 && $clock_offset < 0.1 }] \
  [format "%d of %d pins off the north edge on M5, clock %.3f um from the middle" \
    [llength $off_edge] [dict size $centres] $clock_offset]

set strays {}
if { $pairs_ok } {
  for { set b 0 } { $b < 4 } { incr b } {
    set sum 0.0
    for { set bit [expr { 64 * $b }] } { $bit < 64 * ($b + 1) } { incr bit } {
      set sum [expr { $sum + [dict get $centres "ld_data\[$bit\]"] + [dict get $centres "wb_data\[$bit\]"] }]
    }
    set mean [expr { $sum / 128 }]
    set nearest -1
    set distance inf
    for { set pair 0 } { $pair < 4 } { incr pair } {
      set centre [[[dict get $srams [expr { $pair + 4 }]] getBBox] xMin]
      if { abs($mean - $centre) < $distance } {
        set distance [expr { abs($mean - $centre) }]
        set nearest $pair
      }
    }
    if { $nearest != $b } {
      lappend strays $b
    }
  }
}
verdict tile_bus_columns [expr { $pairs_ok && [llength $strays] == 0 }] \
  [expr { !$pairs_ok ? "SRAM pairs out of place" : "tile bus slices not over their pair: [expr { [llength $strays] ? $strays : "none" }]" }]

# Blend lane b works on quad position b, which SRAMs b and b + 4 hold
set lane_strays {}
set lane_flops  0
if { $pairs_ok } {
  for { set b 0 } { $b < 4 } { incr b } {
    set sum   0.0
    set count 0
    foreach inst [$block getInsts] {
      if { [string first "u_blend.g_lane\[$b\]." [string map {\\ ""} [$inst getName]]] == 0 } {
        set box [$inst getBBox]
        set sum [expr { $sum + ([$box xMin] + [$box xMax]) / 2.0 }]
        incr count
      }
    }
    incr lane_flops $count
    set nearest -1
    set distance inf
    for { set pair 0 } { $pair < 4 && $count } { incr pair } {
      set centre [[[dict get $srams [expr { $pair + 4 }]] getBBox] xMin]
      if { abs($sum / $count - $centre) < $distance } {
        set distance [expr { abs($sum / $count - $centre) }]
        set nearest $pair
      }
    }
    if { $nearest != $b } {
      lappend lane_strays $b
    }
  }
}
verdict lane_columns [expr { $pairs_ok && $lane_flops > 0 && [llength $lane_strays] == 0 }] \
  [expr { !$pairs_ok ? "SRAM pairs out of place" : "$lane_flops blend lane registers, lanes not over their pair: [expr { [llength $lane_strays] ? $lane_strays : "none" }]" }]

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
# Supply straps and pins here; routed signal wires are held to the same
# layer by sign-off's routing check.
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict routing_layers [expr { [llength $high] == 0 && [dict get $settings MAX_ROUTING_LAYER] eq $top_layer }] \
  "top layer $top_layer, flow sets [dict get $settings MAX_ROUTING_LAYER], straps or pins above it: [llength [lsort -unique $high]]"

# --------------------------------------------------------------------------
# Power grid symmetric about mid-height
# --------------------------------------------------------------------------
set mid  [expr { [$core yMin] + [$core yMax] }]
set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M6" } {
        dict set straps [list [$box yMin] [$box yMax]] [$net getName]
      }
    }
  }
}
set unmatched 0
dict for {span net} $straps {
  set mirror [list [expr { $mid - [lindex $span 1] }] [expr { $mid - [lindex $span 0] }]]
  if { ![dict exists $straps $mirror] || [dict get $straps $mirror] ne $net } {
    incr unmatched
  }
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_count [expr { round([um [$core dy]] / [um [$row_height getHeight]]) }]
verdict grid_symmetry [expr { [dict size $straps] > 0 && $unmatched == 0 && $row_count % 2 == 0 }] \
  "[dict size $straps] M6 straps, $unmatched without a mirror of the same net, $row_count row heights"

# --------------------------------------------------------------------------
# Scan: flop share, enables and chains
# --------------------------------------------------------------------------
# The driver of a net, seen through the buffers that repair inserts
proc source_of { net } {
  for { set hops 0 } { $hops < 64 && $net ne "NULL" } { incr hops } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
    if { $driver eq "" } {
      return none
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return [list [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

set flops 0
set scan_flops 0
set loose_enables {}
set looped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(DFF|SDF)} $name] } {
    incr flops
  }
  if { [regexp {^SDF} $name] } {
    incr scan_flops
    if { [source_of [[$inst findITerm SI] getNet]] eq [list [$inst getName] QN] } {
      incr looped
    }
  }
  if { [regexp {^(SDF|ICG)} $name] && [source_of [[$inst findITerm SE] getNet]] ne {port scan_en} } {
    lappend loose_enables [$inst getName]
  }
}
set share [expr { $flops ? 100.0 * $scan_flops / $flops : 0.0 }]
verdict scan_flops [expr { $flops > 0 && $scan_flops == $flops }] \
  [format "%d of %d flops are scan flops (%.1f%%)" $scan_flops $flops $share]
verdict scan_enables [expr { [llength $loose_enables] == 0 }] \
  "[llength $loose_enables] scan flops or clock gates without scan_en on SE"

# Until the chains are stitched every SI is looped to its own QN. Once they
# are, each scan_in[i] must reach scan_out[i] through its share of flops,
# and no chain may be more than 1% longer than the shortest.
proc chain_loads { net } {
  set loads {}
  set nets [list $net]
  for { set hops 0 } { $hops < 32 && [llength $nets] } { incr hops } {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if { [string match {scan_out\[*\]} [$bterm getName]] } {
          lappend loads [list port [$bterm getName]]
        }
      }
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if { [[$term getMTerm] getName] eq "SI" } {
          lappend loads [list flop $inst]
        } elseif { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$term isInputSignal] } {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $loads
}

set chain_ports [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]
if { $looped == $scan_flops } {
  verdict scan_chains 1 "not stitched yet: all $looped SI pins looped to their own QN"
} else {
  set lengths {}
  set broken  {}
  set visited {}
  for { set i 0 } { $i < 8 } { incr i } {
    set port [$block findBTerm "scan_in\[$i\]"]
    set net  [expr { $port eq "NULL" ? "NULL" : [$port getNet] }]
    set length 0
    set end    none
    while { $net ne "NULL" } {
      set loads [chain_loads $net]
      if { [llength $loads] != 1 } {
        set end "[llength $loads] loads"
        break
      }
      lassign [lindex $loads 0] kind item
      if { $kind eq "port" } {
        set end $item
        break
      }
      if { [dict exists $visited $item] } {
        set end "a loop"
        break
      }
      dict set visited $item 1
      incr length
      set net [[$item findITerm QN] getNet]
    }
    lappend lengths $length
    if { $end ne "scan_out\[$i\]" } {
      lappend broken "$i ($end)"
    }
  }
  set reached  [tcl::mathop::+ {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  set balanced [expr { $shortest > 0 && $longest <= 1.01 * $shortest }]
  verdict scan_chains [expr { $chain_ports == 8 && [llength $broken] == 0 && $reached == $scan_flops && $balanced }] \
    "$chain_ports chain inputs, $reached of $scan_flops scan flops on chains of $shortest to $longest, broken chains: [expr { [llength $broken] ? [join $broken {, }] : "none" }]"
}

puts "PART_FLOORPLAN [expr { $failures ? "FAIL" : "PASS" }]"
exit [expr { $failures ? 1 : 0 }]
