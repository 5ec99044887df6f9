# ==========================================================================
# macros.tcl : tile-buffer SRAMs in back-to-back pairs
# ==========================================================================
# SRAM b and SRAM b + 4 hold quad position b of the two slots, so they are
# paired back to back (b in R0 with its pins west, b + 4 in MY with its pins
# east) and pair b sits in column b, flush with the south core edge, away
# from the pins. The pin edges face channels: half-width ones at the core
# edges, full-width ones between pairs, where the hold buffers go.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr { double([$core xMin]) / $dbu }]
set core_ly [expr { double([$core yMin]) / $dbu }]
set core_ux [expr { double([$core xMax]) / $dbu }]

# SRAMs by their number
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    if { ![regexp {sram(\d+)$} [$inst getName] -> number] } {
      utl::error FLW 920 "macros: SRAM [$inst getName] has no number"
    }
    dict set srams $number $inst
  }
}
if { [lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7} } {
  utl::error FLW 921 "macros: expected SRAMs 0 to 7, found [lsort -integer [dict keys $srams]]"
}

# columns
source $::env(FLOW_PART)/columns.tcl
set sram_width [expr { double([[[dict get $srams 0] getMaster] getWidth]) / $dbu }]
set columns    [sram_columns $core_lx $core_ux $sram_width]

for { set b 0 } { $b < 4 } { incr b } {
  set pair_x [lindex $columns $b 0]
  place_macro -macro_name [[dict get $srams $b] getName] \
    -location [list $pair_x $core_ly] -orientation R0
  place_macro -macro_name [[dict get $srams [expr { $b + 4 }]] getName] \
    -location [list [expr { $pair_x + $sram_width }] $core_ly] -orientation MY
}

foreach number [dict keys $srams] {
  set inst [dict get $srams $number]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 923 [format "macros: SRAM %d at %.3f %.3f %s" $number \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] [$inst getOrient]]
}
