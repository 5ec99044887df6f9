# ==========================================================================
# columns.tcl : x extent of the four SRAM pair columns
# ==========================================================================
# Pair b spans {x_min x_max} in um. The channels at the core edges are half
# as wide as those between pairs, since each serves one pin edge.
proc sram_columns { core_lx core_ux sram_width } {
  set pair_width   [expr { 2 * $sram_width }]
  set edge_channel [expr { ($core_ux - $core_lx - 4 * $pair_width) / 8 }]
  if { $edge_channel < 3.0 } {
    utl::error FLW 922 "columns: core too narrow for four SRAM pairs"
  }
  set columns {}
  for { set b 0 } { $b < 4 } { incr b } {
    set x [expr { $core_lx + $edge_channel + $b * ($pair_width + 2 * $edge_channel) }]
    set x [expr { $core_lx + 0.054 * round(($x - $core_lx) / 0.054) }]
    lappend columns [list $x [expr { $x + $pair_width }]]
  }
  return $columns
}
