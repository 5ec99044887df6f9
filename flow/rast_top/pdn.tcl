# ==========================================================================
# pdn.tcl : top power grid, M1 to M9
# ==========================================================================

# ==========================================================================
# Supplies
# ==========================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Strips and channels, with the die-wide M7 to M9 mesh
# ==========================================================================

define_pdn_grid -name top -voltage_domains CORE -pins {M9}

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# strip and channel straps, cut by pdngen at the partitions
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# partition columns
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_x [expr { double([[$block getCoreArea] xMin]) / $dbu }]

set column_centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rast_part"} {
        set outline [$inst getBBox]
        lappend column_centres [expr { ([$outline xMin] + [$outline xMax]) / 2.0 / $dbu }]
    }
}
set column_centres [lsort -real -unique $column_centres]
set column_pitch [expr { [lindex $column_centres 1] - [lindex $column_centres 0] }]

# The IR solver feeds a partition's current in at the middle of each of its
# M6 pins, so a VSS and VDD pair of M7 straps sits on every partition's
# centre line. Twelve pairs to a column hold M7 use to about 12% of its
# tracks, which the tile-bus drops need. The straps are snapped to tracks.
set m7_width   0.544
set m7_spacing 0.096
set m7_pitch   [expr { $column_pitch / 12 }]
set m7_offset  [expr { fmod([lindex $column_centres 0] - ($m7_width + $m7_spacing) / 2 - $core_x,
                            $m7_pitch) }]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset $m7_offset -snap_to_grid

add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default cut arrays above M6 break the kit's via spacing (45 nm for
# V6 and V7, 57 nm for V8), so every connection above M6 names its cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ==========================================================================
# Partitions: their M6 straps join the M7 straps above them
# ==========================================================================

# The halo above and below is 0.3 um so that the channel's M5 straps reach
# its outermost VSS rails. At 0.5 um they stop short, and those rails are
# fed only from the column gaps.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells rast_part \
    -halo {0.5 0.3 0.5 0.3}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
