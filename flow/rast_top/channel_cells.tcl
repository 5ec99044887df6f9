# ==========================================================================
# channel_cells.tcl : repair cells out of the columns' channels
# ==========================================================================
# The placement repairs buffer the write-back and load buses along straight
# lines across the partitions, and legalisation drops those buffers into
# the 6 um channels between the columns. A net between two such channels
# then needs a horizontal run over a partition, where the top has only M7,
# which is vertical: 1,427 nets overflowed so. Each combinational cell in a
# column channel is moved to the nearer end of its channel, in the north
# strip or the middle channel, from where every net can reach its pins with
# a horizontal run in a strip or channel and a vertical one on M7.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rast_part"} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != 8} {
    utl::error FLW 972 "channel_cells: [llength $partitions] partitions, 8 expected"
}

# rows of partitions and the channels between their columns, each with
# whether core is free above and below its row
set rows [dict create]
foreach inst $partitions {
    dict lappend rows [[$inst getBBox] yMin] $inst
}
proc free_band {y_from y_to} {
    upvar block block dbu dbu partitions partitions
    if {$y_to - $y_from < $dbu} {
        return 0
    }
    foreach inst $partitions {
        set box [$inst getBBox]
        if {[$box yMin] < $y_to && [$box yMax] > $y_from} {
            return 0
        }
    }
    return 1
}
set channels {}
foreach row_y [lsort -integer [dict keys $rows]] {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [dict get $rows $row_y]]
    set y_low  [[[lindex $row 0] getBBox] yMin]
    set y_high [[[lindex $row 0] getBBox] yMax]
    set above  [free_band $y_high [expr {min($y_high + 2 * $dbu, [$core yMax])}]]
    set below  [free_band [expr {max($y_low - 2 * $dbu, [$core yMin])}] $y_low]
    for {set i 0} {$i < [llength $row] - 1} {incr i} {
        lappend channels [list [[[lindex $row $i] getBBox] xMax] \
            [[[lindex $row [expr {$i + 1}]] getBBox] xMin] $y_low $y_high $above $below]
    }
}

# Left edge that puts a cell at the median x of the pins it connects to. A
# repeater on a bus that runs straight up a column was legalised into the
# nearest channel, often 40 um to the side, and moved to the channel's end
# at that x it still made a horizontal run of 40 um in each direction.
proc pin_median_x {inst width} {
    upvar block block core core
    set xs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                set other_box [$other getBBox]
                lappend xs [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
            }
        }
        foreach bterm [$net getBTerms] {
            set pin_box [$bterm getBBox]
            lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        return [[$inst getBBox] xMin]
    }
    set xs [lsort -integer $xs]
    set x [expr {[lindex $xs [expr {[llength $xs] / 2}]] - $width / 2}]
    return [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
}

# ==========================================================================
# Moves
# ==========================================================================

set moved 0
set kept  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "rast_part" || [$master getType] ne "CORE"} {
        continue
    }
    if {[$inst getPlacementStatus] in {FIXED LOCKED FIRM} || [$inst isDoNotTouch]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channels {
        lassign $channel x_low x_high y_low y_high above below
        if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} {
            continue
        }
        set clocked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {$clocked} {
            incr kept
            break
        }
        set up   [expr {$y_high - $y}]
        set down [expr {$y - $y_low}]
        if {$above && (!$below || $up <= $down)} {
            set target [expr {$y_high + $dbu / 2}]
        } elseif {$below} {
            set target [expr {$y_low - $dbu / 2 - [$box getDY]}]
        } else {
            incr kept
            break
        }
        $inst setLocation [pin_median_x $inst [$box getDX]] $target
        incr moved
        break
    }
}
utl::info FLW 973 "channel_cells: $moved cells moved out of the column channels, $kept clocked cells kept"

detailed_placement
