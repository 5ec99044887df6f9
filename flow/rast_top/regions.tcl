# ==========================================================================
# regions.tcl : placement regions of the top's own units
# ==========================================================================
# The regions hold each unit in its strip during global placement and are
# removed again before the resizer runs (release_regions.tcl).

source $::env(TOP_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster rast_part]
set part_width  [expr {double([$master getWidth]) / $dbu}]
set part_height [expr {double([$master getHeight]) / $dbu}]
set layout [outline::layout $part_width $part_height]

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
    utl::info FLW 951 "regions: $name holds [llength $members] instances"
}

# ==========================================================================
# Areas
# ==========================================================================

lassign [dict get $layout west]   west_x0 west_y0 west_x1 west_y1
lassign [dict get $layout north]  north_x0 north_y0 north_x1 north_y1
lassign [dict get $layout middle] middle_x0 middle_y0 middle_x1 middle_y1

# A band along the die edge stays outside the regions for the port buffers,
# which belong to no unit.
set band 2.16
set west_x0  [expr {$west_x0 + $band}]
set north_y1 [expr {$north_y1 - $band}]

# H-tree centre: midway between the pin-edge centres of the middle columns
set column1_x [lindex [dict get $layout p1] 0]
set column2_x [lindex [dict get $layout p2] 0]
set centre_x [expr {($column1_x + $column2_x + $part_width) / 2}]

# ==========================================================================
# West strip: link, setup, binner and register file
# ==========================================================================

# The reset registers take the strip's bottom 10 um, and regions must not
# overlap, so the west region starts above them.
set corner_y1 [expr {$west_y0 + 10}]
region west [list [list $west_x0 $corner_y1 $west_x1 $west_y1]] \
    {u_link/* u_setup/* u_binner/* u_regs/* scan_en_west}

# ==========================================================================
# North strip: AXI4 master
# ==========================================================================

# The half of the strip next to the partitions is cut at the columns, so
# that each column's load slice sits above the column's pins and its bus
# runs straight down over the north partition on M7. The joins of the
# write-back gather sit over the inner columns. The column's gather cells
# are held here too, since left free they made global placement diverge,
# and gather_cells.tcl moves them to the partitions' pins before resizing.
set north_ym [expr {$north_y0 + ($north_y1 - $north_y0) / 2}]
set counters_x1 [expr {$north_x0 + 90}]
region north [list [list $counters_x1 $north_ym $north_x1 $north_y1]] \
    {u_axi/* u_rst_north/* scan_en_north}

# Counters at the strip's west end, west of the AXI4 master's pins, from
# where their read data runs down the west strip to the register file. In
# the middle channel they took the room of the first column's gather.
region counters [list [list $north_x0 $north_ym $counters_x1 $north_y1]] \
    {u_perf/*}

set joins {{} u_gather_join_west/* u_gather_join_east/* {}}
foreach c {0 1 2 3} {
    set column_x [lindex [dict get $layout p$c] 0]
    region north_column$c [list [list $column_x $north_y0 [expr {$column_x + $part_width}] $north_ym]] \
        [concat u_load_slice$c/* u_gather_column$c/* [lindex $joins $c]]
}

# ==========================================================================
# Middle channel: broadcast slices and reset pipeline
# ==========================================================================

# The first slice sits halfway from the west strip to the H-tree centre and
# the second at the centre, so that the binner, the slices and the farthest
# partition pins are each 120 to 200 um apart.
set first_x [expr {($middle_x0 + $centre_x) / 2}]
region bcast_first [list [list [expr {$first_x - 20}] $middle_y0 [expr {$first_x + 20}] $middle_y1]] \
    {u_bcast_slice0/*}
region bcast_second [list \
    [list [expr {$centre_x - 25}] $middle_y0 [expr {$centre_x - 5}] $middle_y1] \
    [list [expr {$centre_x + 5}] $middle_y0 [expr {$centre_x + 25}] $middle_y1]] \
    {u_bcast_slice1/* u_credit_slice/* scan_en_middle}

# reset registers and the scan-enable root at the southwest corner, and the
# second reset stage at the H-tree centre
region rst_corner [list [list $west_x0 $west_y0 $west_x1 $corner_y1]] \
    {u_rst_corner/* u_rst_reg/* scan_en_root}
region rst_centre [list [list [expr {$centre_x - 5}] $middle_y0 [expr {$centre_x + 5}] $middle_y1]] \
    {u_rst_centre/*}
