# ==========================================================================
# scan_trunk.tcl : scan-enable trunk repeaters after global placement
# ==========================================================================
# The trunk runs from the root at the scan_en port up the west strip to a
# junction level with the middle channel. The junction feeds the west
# branch buffer, the middle one east along the channel and the north one up
# the strip and along the north strip. Driven by the root alone it reached
# 915 ps at SS, and the resizer cannot buffer between kept cells, so it has
# a kept repeater at most every 80 um. Global placement would pull the
# repeaters over the partitions, so they are made here, once the port and
# the partitions are placed, and detailed placement legalises them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# strips and channel from the placed partitions
set rows    [dict create]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rast_part"} {
        set box [$inst getBBox]
        dict set rows [$box yMin] [$box yMax]
        lappend columns [$box xMin]
        set part_width [$box getDX]
    }
}
set columns [lsort -integer -unique $columns]
lassign [lsort -integer [dict keys $rows]] south_y0 north_y0
if {[llength $columns] != 4 || [dict size $rows] != 2} {
    utl::error FLW 946 "scan_trunk: partitions in [llength $columns] columns and [dict size $rows] rows, 4 and 2 expected"
}
set south_y1 [dict get $rows $south_y0]
set north_y1 [dict get $rows $north_y0]

# The trunk runs a quarter of the way into the west strip and the middle
# channel, clear of the clock trunk on their middle lines. The middle and
# north branch buffers sit at the H-tree centre, so that each branch spans
# half the die.
set trunk_x  [expr {[$core xMin] + ([lindex $columns 0] - [$core xMin]) / 4}]
set middle_y [expr {$south_y1 + ($north_y0 - $south_y1) / 4}]
set north_y  [expr {$north_y1 + 3 * ([$core yMax] - $north_y1) / 4}]
set centre_x [expr {([lindex $columns 1] + [lindex $columns 2] + $part_width) / 2}]

# root at the port, pulled into the core
set port_box [[$block findBTerm scan_en] getBBox]
set root_x [expr {max([$core xMin], min([$core xMax], ([$port_box xMin] + [$port_box xMax]) / 2))}]
set root_y [expr {max([$core yMin], min([$core yMax], ([$port_box yMin] + [$port_box yMax]) / 2))}]

# Equally spaced points along a path, the last one at its end
proc points_along {path step} {
    set length 0.0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set count [expr {max(1, int(ceil($length / $step)))}]
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
        set left [expr {$length * $i / $count}]
        foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
            set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
            if {$left <= $leg + 1} {
                set share [expr {$leg > 0 ? min(1.0, $left / $leg) : 0}]
                lappend points [list \
                    [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
                    [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]]
                break
            }
            set left [expr {$left - $leg}]
        }
    }
    return $points
}

# Puts a buffer on a point, centred across it, to be legalised
proc place_at {inst point} {
    $inst setLocation [expr {[lindex $point 0] - [[$inst getMaster] getWidth] / 2}] [lindex $point 1]
    $inst setPlacementStatus PLACED
}

# ==========================================================================
# Legs
# ==========================================================================

set root       [$block findInst scan_en_root]
set root_net   [[$root findITerm Y] getNet]
set row_height [[$root getMaster] getHeight]
place_at $root [list $root_x $root_y]

set branches [dict create]
foreach strip {west middle north} {
    set branch [$block findInst scan_en_$strip]
    [$branch findITerm A] disconnect
    dict set branches $strip $branch
}

# Legs from the root to the junction, and from the junction to each branch
# buffer, the west one in the row above the junction
set junction [list $trunk_x $middle_y]
set legs [list \
    junction [list [list $root_x $root_y] [list $trunk_x $root_y] $junction] \
    west     [list $junction [list $trunk_x [expr {$middle_y + $row_height}]]] \
    middle   [list $junction [list $centre_x $middle_y]] \
    north    [list $junction [list $trunk_x $north_y] [list $centre_x $north_y]]]

set step [expr {80 * $dbu}]
set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set kept      [list $root]
set kept_nets [list $root_net]
set repeaters 0
foreach {leg path} $legs {
    set net [expr {$leg eq "junction" ? $root_net : $junction_net}]
    foreach point [lrange [points_along $path $step] 0 end-1] {
        set repeater [odb::dbInst_create $block $repeater_master scan_en_repeater_$repeaters]
        place_at $repeater $point
        [$repeater findITerm A] connect $net
        set net [odb::dbNet_create $block scan_en_repeater_${repeaters}_out]
        [$repeater findITerm Y] connect $net
        lappend kept $repeater
        lappend kept_nets $net
        incr repeaters
    }

    if {$leg eq "junction"} {
        set buffer [odb::dbInst_create $block $repeater_master scan_en_junction]
        set junction_net [odb::dbNet_create $block scan_en_junction_out]
        [$buffer findITerm Y] connect $junction_net
        lappend kept_nets $junction_net
    } else {
        set buffer [dict get $branches $leg]
    }
    place_at $buffer [lindex $path end]
    [$buffer findITerm A] connect $net
    lappend kept $buffer
}

foreach object [concat $kept $kept_nets] {
    $object setDoNotTouch 1
}
utl::info FLW 947 [format "scan_trunk: %d repeaters and a junction, at most %.1f um apart" \
    $repeaters [expr {double($step) / $dbu}]]
