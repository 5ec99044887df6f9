# ==========================================================================
# gather_cells.tcl : write-back gather cells at the partitions' pins
# ==========================================================================
# Each cell of a column's gather takes one write-back bit of the north and
# the south partition, whose pins face each other across the middle
# channel at the same x. Global placement pulled the cells towards the
# joins in the north strip, and both buses then needed 192 tracks of M7
# over each 12 um pin group, which has 145. Each cell is put in the middle
# of the channel at the x of its partition pins, so that one bus a column
# runs up to the strip. Detailed placement legalises them. The selects
# reach the partitions' wb_ready pins too, so only the data pins count.
source $::env(TOP_FLOW_DIR)/outline.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster rast_part]
set layout [outline::layout [expr {double([$master getWidth]) / $dbu}] \
                            [expr {double([$master getHeight]) / $dbu}]]
lassign [dict get $layout middle] middle_x0 middle_y0 middle_x1 middle_y1
set centre_y [expr {round(($middle_y0 + $middle_y1) / 2 * $dbu)}]

set moved 0
set gather_cells {}
foreach inst [$block getInsts] {
    if {![string match u_gather_column*/* [$inst getName]]} {
        continue
    }
    set xs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq "rast_part"
                && [string match wb_data* [[$other getMTerm] getName]]} {
                set pin_box [$other getBBox]
                lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            }
        }
    }
    if {![llength $xs]} {
        continue
    }
    set x [expr {[tcl::mathfunc::min {*}$xs] - [[$inst getMaster] getWidth] / 2}]
    $inst setLocation $x [expr {$centre_y - [[$inst getMaster] getHeight] / 2}]
    lappend gather_cells $inst
    incr moved
}
if {$moved == 0} {
    utl::error FLW 975 "gather_cells: no gather cell takes a partition pin"
}
utl::info FLW 974 "gather_cells: $moved gather cells placed at their partition pins"

# ==========================================================================
# Rise drivers and buffers
# ==========================================================================
# A column's gathered bus goes to the join over the next column, and the
# router took its horizontal run along the middle channel, which it filled.
# A kept buffer in the strip straight above each gather cell holds the run
# to the strip.
#
# The rise of about 130 um over the north partition cannot be buffered
# there, and the gather cell alone drove it to 852 ps at SS. A kept BUFx8
# next to each gather cell drives the rise. The resizer cannot buffer a net
# in front of a kept load (RSZ-3006), so both nets into the kept buffers are
# kept as well.
lassign [dict get $layout north] north_x0 north_y0 north_x1 north_y1
set rise_y [expr {round(($north_y0 + 0.27) * $dbu)}]
set rise_master  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set drive_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

set risen 0
foreach inst $gather_cells {
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set net [$output getNet]
    set loads [lmap iterm [$net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
    if {![llength $loads] || [llength [$net getBTerms]]} {
        continue
    }
    set x [[$inst getBBox] xMin]

    set buffer [odb::dbInst_create $block $rise_master gather_rise_$risen]
    set rise_net [odb::dbNet_create $block gather_rise_${risen}_in]
    set load_net [odb::dbNet_create $block gather_rise_${risen}_out]
    foreach load $loads {
        $load disconnect
        $load connect $load_net
    }
    [$buffer findITerm A] connect $rise_net
    [$buffer findITerm Y] connect $load_net
    $buffer setLocation $x $rise_y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    # driver in the row above the gather cell
    set driver [odb::dbInst_create $block $drive_master gather_drive_$risen]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $rise_net
    $driver setLocation $x $centre_y
    $driver setPlacementStatus PLACED
    $driver setDoNotTouch 1

    $net setDoNotTouch 1
    $rise_net setDoNotTouch 1
    incr risen
}
utl::info FLW 977 "gather_cells: $risen kept drivers in the middle channel and rise buffers in the north strip"

