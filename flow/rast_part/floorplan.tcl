# ==========================================================================
# floorplan.tcl : partition die from the synthesized area
# ==========================================================================
source $::env(FLOW_COMMON)/dont_use.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area { master dbu } {
  expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }
}

# --------------------------------------------------------------------------
# Areas, with every flop as its scan twin
# --------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master $dbu] }]
    continue
  }
  if { [regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt] } {
    set master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr { $cell_area + [master_area $master $dbu] }]
}

# --------------------------------------------------------------------------
# Core for the target utilization
# --------------------------------------------------------------------------
# Cells grow by PART_GROWTH through repair, the tree and hold buffers. Taps
# are counted at the kit's 25 um spacing plus the row ends.
set utilization [expr { $::env(PART_UTILIZATION) / 100.0 }]
set growth      $::env(PART_GROWTH)
set aspect      $::env(PART_ASPECT)
set margin      $::env(PART_MARGIN)
set tap         [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area    [master_area $tap $dbu]
set row_pair    0.54

set core_area [expr { ($cell_area * (1 + $growth) + $macro_area) / $utilization }]
for { set pass 0 } { $pass < 3 } { incr pass } {
  set height [expr { sqrt($core_area / $aspect) }]
  set width  [expr { $core_area / $height }]
  set taps   [expr { 2.0 * $height / $row_pair * (ceil($width / 25.0) + 3) }]
  set core_area [expr { ($cell_area * (1 + $growth) + $macro_area + $taps * $tap_area) / $utilization }]
}

# Height in whole row pairs keeps the rails symmetric about mid-height, so
# a mirrored copy puts the same net on each rail.
set height [expr { $row_pair * ceil(sqrt($core_area / $aspect) / $row_pair) }]
set width  [expr { $row_pair * ceil($core_area / $height / $row_pair) }]

set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $width }] [expr { $margin + $height }]]
set ::env(DIE_AREA)  [list 0 0 [expr { 2 * $margin + $width }] [expr { 2 * $margin + $height }]]

utl::info FLW 910 [format "die sizing: cells %.1f um2 with scan, SRAMs %.1f um2, growth %.0f%%" \
  $cell_area $macro_area [expr { 100 * $growth }]]
utl::info FLW 911 [format "die sizing: core %.2f x %.2f um, die %.2f x %.2f um" \
  $width $height [expr { 2 * $margin + $width }] [expr { 2 * $margin + $height }]]
