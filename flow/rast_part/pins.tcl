# ==========================================================================
# pins.tcl : partition pins on the north edge, grouped by interface
# ==========================================================================
# Every pin sits on M5 on the north edge, which faces the middle channel
# (the top mirrors the upper row). The clock is at the middle of the edge
# with the point, request, status and scan pins around it. The tile buses
# are split by SRAM pair: load and write-back bits 64b to 64b + 63 stand
# over pair b, which holds quad position b.

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set core    [$block getCoreArea]
set die_ux  [expr { double([$die xMax]) / $dbu }]
set die_uy  [expr { double([$die yMax]) / $dbu }]
set core_lx [expr { double([$core xMin]) / $dbu }]
set core_ux [expr { double([$core xMax]) / $dbu }]

set layer      M5
set track0     0.012
set track      0.048
set pitch      [expr { 2 * $track }]
set group_gap  [expr { 4 * $track }]
set pin_size   {0.024 0.192}

# --------------------------------------------------------------------------
# Pin names by group
# --------------------------------------------------------------------------
proc bus_bits { block pattern } {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] } {
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc slice { bits low count } {
  lrange $bits $low [expr { $low + $count - 1 }]
}

set load_bits [bus_bits $block {ld_data\[*\]}]
set back_bits [bus_bits $block {wb_data\[*\]}]

set columns {}
for { set b 0 } { $b < 4 } { incr b } {
  lappend columns [concat [slice $load_bits [expr { 64 * $b }] 64] [slice $back_bits [expr { 64 * $b }] 64]]
}

set west_of_clock [concat \
  [bus_bits $block {pt_data\[*\]}] pt_valid pt_ready rst_n [bus_bits $block {part_id\[*\]}]]
set east_of_clock [concat \
  scan_en [bus_bits $block {scan_in\[*\]}] [bus_bits $block {scan_out\[*\]}] \
  tr_valid tr_ready tr_write [bus_bits $block {tr_addr\[*\]}] tr_done \
  st_busy st_flush_done st_cfg_done cfg_go st_quads [bus_bits $block {st_samples\[*\]}] st_loads \
  [bus_bits $block {st_reblend\[*\]}] \
  ld_valid ld_last wb_valid wb_ready wb_last]

# Every signal port must be in a group
set grouped [concat clk $west_of_clock $east_of_clock {*}$columns]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact $grouped [$bterm getName]] < 0 } {
    utl::error FLW 930 "pins: port [$bterm getName] has no place in the pin plan"
  }
}
foreach name $grouped {
  if { [$block findBTerm $name] eq "NULL" } {
    utl::error FLW 931 "pins: the pin plan names $name, which is no port"
  }
}

# --------------------------------------------------------------------------
# Positions
# --------------------------------------------------------------------------
proc on_track { x } {
  upvar track0 track0 track track
  expr { $track0 + $track * round(($x - $track0) / $track) }
}

proc place_group { names x_start } {
  upvar layer layer pitch pitch pin_size pin_size die_uy die_uy
  set x $x_start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -pin_size $pin_size \
      -location [list $x [expr { $die_uy - [lindex $pin_size 1] / 2 }]]
    set x [expr { $x + $pitch }]
  }
}

# Clock at the middle, its neighbours packed against it
set clock_x [on_track [expr { $die_ux / 2 }]]
place_group clk $clock_x
set west_start [expr { $clock_x - $pitch * [llength $west_of_clock] }]
set east_start [expr { $clock_x + $pitch }]
place_group $west_of_clock $west_start
place_group $east_of_clock $east_start
set west_free [expr { $west_start - $group_gap }]
set east_free [expr { $east_start + $pitch * [llength $east_of_clock] + $group_gap }]

# Tile buses centred over their pairs, pushed outward where they meet the
# middle groups
source $::env(FLOW_PART)/columns.tcl
set sram_width [expr { double([[[ord::get_db] findMaster fakeregfile_128x64] getWidth]) / $dbu }]
set spans      [sram_columns $core_lx $core_ux $sram_width]

foreach b {1 0} {
  set length [expr { $pitch * ([llength [lindex $columns $b]] - 1) }]
  set centre [expr { ([lindex $spans $b 0] + [lindex $spans $b 1]) / 2 }]
  set end    [expr { min($centre + $length / 2, $west_free) }]
  set start  [on_track [expr { $end - $length }]]
  place_group [lindex $columns $b] $start
  set west_free [expr { $start - $group_gap }]
}
foreach b {2 3} {
  set length [expr { $pitch * ([llength [lindex $columns $b]] - 1) }]
  set centre [expr { ([lindex $spans $b 0] + [lindex $spans $b 1]) / 2 }]
  set start  [on_track [expr { max($centre - $length / 2, $east_free) }]]
  place_group [lindex $columns $b] $start
  set east_free [expr { $start + $length + $group_gap }]
}

if { $west_free < $core_lx || $east_free > $core_ux } {
  utl::error FLW 932 "pins: the pins do not fit on the north edge"
}
utl::info FLW 933 [format "pins: %d pins on the north edge from %.2f to %.2f um, clock at %.3f um" \
  [llength $grouped] [expr { $west_free + $group_gap }] [expr { $east_free - $group_gap }] $clock_x]
