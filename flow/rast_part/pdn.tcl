# ==========================================================================
# pdn.tcl : partition grid, symmetric about mid-height
# ==========================================================================
# M1 and M2 rails follow the rows; M5 and M6 straps alternate VDD and VSS
# every half pitch. A VDD strap of each layer sits on the core's centre
# line, so a copy mirrored about the x axis puts the same net on every
# strap and rail, and the top's via stacks land on either copy. pdngen
# takes a strap's offset to its centre line.

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_w  [expr { double([$core dx]) / $dbu }]
set core_h  [expr { double([$core dy]) / $dbu }]

set strap_pitch 5.4
set m5_width    0.12
set m6_width    0.288
set m5_offset   [expr { fmod($core_w / 2, $strap_pitch) }]
set m6_offset   [expr { fmod($core_h / 2, $strap_pitch) }]
set m5_spacing  [expr { $strap_pitch / 2 - $m5_width }]
set m6_spacing  [expr { $strap_pitch / 2 - $m6_width }]

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Standard-cell grid, pins on the M6 straps
# --------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $strap_pitch -offset $m6_offset

# The SRAM pin channels hold the SRAM clock drivers and most hold buffers
# on short rail segments between halos, and a cell there could sit 4.6 um
# from the nearest VSS strap (part-10, 1.01% drop). A VDD and VSS pair
# midway between the regular straps halves the pitch in each channel.
set halo     $::env(MACRO_ROWS_HALO_X)
set edges    [list [expr { double([$core xMin]) / $dbu }]]
set channels {}
foreach inst [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } }} } \
    [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]] {
  set box [$inst getBBox]
  lappend channels [list [lindex $edges end] [expr { double([$box xMin]) / $dbu - $halo }]]
  lappend edges [expr { double([$box xMax]) / $dbu + $halo }]
}
lappend channels [list [lindex $edges end] [expr { double([$core xMax]) / $dbu }]]

set core_lx [expr { double([$core xMin]) / $dbu }]
foreach channel $channels {
  lassign $channel left right
  set centres {}
  set first [expr { $core_lx + fmod($m5_offset + $strap_pitch / 4, $strap_pitch / 2) }]
  for { set k 0 } { $k * $strap_pitch / 2 < $core_w } { incr k } {
    set centre [expr { $first + $k * $strap_pitch / 2 }]
    if { $centre - 0.6 >= $left && $centre + 0.6 <= $right } {
      lappend centres $centre
    }
  }
  if { [llength $centres] } {
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.3 \
      -pitch [expr { $strap_pitch / 2 }] -number_of_straps [llength $centres] \
      -offset [expr { [lindex $centres 0] - $core_lx - 0.21 }]
  }
}
utl::info FLW 960 [format "pdn: %d SRAM channels, extra strap pairs at %s" [llength $channels] \
  [join [lmap c $channels { format "%.2f-%.2f" {*}$c }] " "]]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------
# The SRAM supplies run across it on M4; the core M5 straps cross them.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
              $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}
