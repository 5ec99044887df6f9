# ==========================================================================
# keepouts.tcl : placement blockages around the SRAMs
# ==========================================================================
# The tap step cuts the rows within the halo, but global placement still
# spreads cells into it, so each SRAM and its halo get a hard blockage.
# They are made after the macro placer, which counts blockages as macros.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
      [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]
  }
}
