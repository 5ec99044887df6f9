# ==========================================================================
# regions.tcl : placement regions of the top's own logic
# ==========================================================================

source $::env(TOP_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster rast_part]
set part_width  [expr {double([$master getWidth]) / $dbu}]
set part_height [expr {double([$master getHeight]) / $dbu}]
set layout [outline::layout $part_width $part_height]

# Puts every instance whose name matches one of the patterns into an
# inclusive region of the given boxes (um); other cells may share them.
proc region {name boxes patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set members {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                lappend members $inst
                break
            }
        }
    }
    if {![llength $members]} {
        error "regions: $name matches no instance ($patterns)"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "regions: $name holds [llength $members] instances"
}

lassign [dict get $layout west]   west_x0 west_y0 west_x1 west_y1
lassign [dict get $layout north]  north_x0 north_y0 north_x1 north_y1
lassign [dict get $layout middle] middle_x0 middle_y0 middle_x1 middle_y1
set middle_y [expr {($middle_y0 + $middle_y1) / 2}]

# H-tree centre: midway between the pin-edge centres of the two middle columns
set column1_x [lindex [dict get $layout p1] 0]
set column2_x [lindex [dict get $layout p2] 0]
set centre_x [expr {($column1_x + $column2_x + $part_width) / 2}]

# ==========================================================================
# West strip: link, setup, binner and register file
# ==========================================================================

# Flat synthesis keeps the RTL names of registers (u_setup.*) but not of
# gates, so the regions hold the registers and the gates follow them.
region west [list [list $west_x0 $west_y0 $west_x1 $west_y1]] \
    {u_link.* u_setup.* u_binner.* u_regs.*}

# ==========================================================================
# North strip: AXI4 master
# ==========================================================================

region north [list [list $north_x0 $north_y0 $north_x1 $north_y1]] {u_axi.*}

# ==========================================================================
# Middle channel: broadcast slices and reset pipeline
# ==========================================================================

# The first slice sits halfway from the west strip to the H-tree centre and
# the second at the centre, so that the binner, the slices and the farthest
# partition pins are each 120 to 200 um apart.
set first_x [expr {($middle_x0 + $centre_x) / 2}]
region bcast_first [list [list [expr {$first_x - 20}] $middle_y0 [expr {$first_x + 20}] $middle_y1]] \
    {u_bcast_slice0.*}
region bcast_second [list [list [expr {$centre_x - 20}] $middle_y0 [expr {$centre_x + 20}] $middle_y1]] \
    {u_bcast_slice1.*}

# reset registers at the southwest corner and at the H-tree centre
region rst_corner [list [list $west_x0 $west_y0 $west_x1 [expr {$west_y0 + 10}]]] \
    {u_rst_corner.* u_rst_reg.*}
region rst_centre [list [list [expr {$centre_x - 5}] $middle_y0 [expr {$centre_x + 5}] $middle_y1]] \
    {u_rst_centre.*}
