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

# M7 carries the tile-bus drops across the north row, so its straps are held
# to about 13% of its tracks: a 0.544 um strap and its wide spacing block 11
# of the 168 tracks of each 10.752 um pitch, twice. Both straps sit on tracks.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.832 -pitch 10.752 -offset 2.0 \
    -snap_to_grid

add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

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

define_pdn_grid -name partition -voltage_domains CORE -macro -cells rast_part \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
