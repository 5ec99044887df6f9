# ==========================================================================
# sram_vias.tcl : supply vias clear of the SRAM pin edges
# ==========================================================================
# A core M5 strap that crosses an SRAM's pin edge gets an M4-M5 via at the
# end of each supply pin, 24 nm from the signal pins. The SRAM has no GDS,
# so the via's M4 pad then ends 36 nm from the routed pin stubs, under the
# 40 nm M4 spacing (M4.S.2 in the top's GDS). Such vias are removed, since
# every supply pin also has the vias of the straps across the SRAM's middle.

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set clearance [expr {round(0.064 * $dbu)}]

# signal pin column of each SRAM
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set column {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set box [$iterm getBBox]
        if {$column eq {}} {
            set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $column x0 y0 x1 y1
            set column [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                             [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
    lappend columns $column
}

# M4-M5 supply vias near a column
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne "M4"} {
                continue
            }
            foreach column $columns {
                lassign $column x0 y0 x1 y1
                if {[$box yMax] > $y0 && [$box yMin] < $y1
                    && [$box xMax] > $x0 - $clearance && [$box xMin] < $x1 + $clearance} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
utl::info FLW 930 "sram_vias: $removed M4-M5 supply vias removed at SRAM pin edges"
