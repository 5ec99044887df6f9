# ==========================================================================
# long_nets.tcl : repeaters along the routes of long two-pin nets
# ==========================================================================
# The resizer buffers a net along its Steiner tree, which may cross a
# partition, where the top has no rows. Legalisation then drops those
# buffers at the nearest row, often beside each other: on top-15 the counter
# strobes to u_perf ran about 240 um along the middle channel and then
# 130 um up over a partition on M7 behind one buffer (820 ps at SS). A net
# from a channel or strip to another can only run horizontally in a channel
# or strip and vertically on M7 (route_regions.tcl), so its route is an L
# whose horizontal leg lies where there are rows. This pass puts a repeater
# at the corner of that L and then along each straight leg that has rows
# under it, so that no run is longer than the spacing below.
#
# Spacing: on top-15 a BUFx4 drove 136 um of M2 in the north strip to
# 387 ps at SS, and even a BUFx16f only to 338 ps, since the wire's own RC
# dominates; the slew of such a run grows with the square of its length,
# so 320 ps is reached at about 124 um on M2. Half the gather rises run
# 130 to 136 um to their join, nearly all on M4, so the step after global
# route spaces only runs over 200 um and turns over 200 um (grt_repair.tcl);
# on the routed database, a net over the slew limit gets repeaters every
# 90 um, whatever layer it took (eco.tcl).
#
# long_net_repeaters PREFIX SPACING CORNER ?NETS? ?DRY_RUN? puts repeaters on
# straight runs longer than SPACING um and at the turn of L routes longer
# than CORNER um, on the nets named in NETS or, if that is empty, on every
# net; it returns the number of repeaters added. The caller legalises them
# and routes their nets.

namespace eval long_nets {
    variable spacing_um 120.0
    variable corner_um 200.0
    variable straight_um 20.0
    variable master_name BUFx12f_ASAP7_75t_L
}

proc long_nets::setup {} {
    variable block [ord::get_db_block]
    variable dbu [$block getDbUnitsPerMicron]
    variable rows {}
    variable blocked {}
    variable partitions {}
    foreach row [$block getRows] {
        lappend rows [$row getBBox]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend blocked [[$blockage getBBox] getBox]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "rast_part"} {
            lappend partitions [$inst getBBox]
        }
    }
    if {[llength $partitions] != 8} {
        utl::error FLW 991 "long_nets: [llength $partitions] partitions, 8 expected"
    }
}

proc long_nets::inside {x y box} {
    expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

# A point is placeable if it lies in a row, in no hard blockage and not in
# a channel between two columns, whose M3 and M5 are closed to the router
# (route_regions.tcl) and whose cells channel_cells.tcl moves out.
proc long_nets::placeable {x y} {
    variable rows
    variable blocked
    variable partitions
    set left 0
    set right 0
    foreach box $partitions {
        if {$y > [$box yMin] && $y < [$box yMax]} {
            if {[$box xMax] <= $x} {
                set left 1
            }
            if {[$box xMin] >= $x} {
                set right 1
            }
        }
    }
    if {$left && $right} {
        return 0
    }
    set in_row 0
    foreach box $rows {
        if {[inside $x $y $box]} {
            set in_row 1
            break
        }
    }
    if {!$in_row} {
        return 0
    }
    foreach box $blocked {
        if {[inside $x $y $box]} {
            return 0
        }
    }
    return 1
}

# A horizontal leg is routable only if no partition lies across it.
proc long_nets::horizontal_free {y x0 x1} {
    variable partitions
    set lo [expr {min($x0, $x1)}]
    set hi [expr {max($x0, $x1)}]
    foreach box $partitions {
        if {$y > [$box yMin] && $y < [$box yMax] && $lo < [$box xMax] && $hi > [$box xMin]} {
            return 0
        }
    }
    return 1
}

proc long_nets::sta_pin {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    get_pins [string map {[ \\[ ] \\]} $name]
}

proc long_nets::pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The points where a net of one load gets repeaters, or an empty list.
proc long_nets::points {xd yd xl yl} {
    variable dbu
    variable spacing_um
    variable straight_um
    set spacing [expr {$spacing_um * $dbu}]
    set straight [expr {$straight_um * $dbu}]
    set dx [expr {abs($xl - $xd)}]
    set dy [expr {abs($yl - $yd)}]
    if {$dx + $dy <= $spacing} {
        return {}
    }
    if {$dx > $straight && $dy > $straight} {
        variable corner_um
        if {$dx + $dy <= $corner_um * $dbu} {
            return {}
        }
        # an L: its corner, on the side whose horizontal leg is free
        foreach corner [list [list $xl $yd] [list $xd $yl]] {
            lassign $corner xc yc
            if {[placeable $xc $yc] && [horizontal_free $yc $xd $xl]} {
                return [list $corner]
            }
        }
        return {}
    }
    # a straight run: evenly spaced points that lie on rows
    set count [expr {int(ceil(($dx + $dy) / $spacing))}]
    set points {}
    for {set step 1} {$step < $count} {incr step} {
        set x [expr {round($xd + ($xl - $xd) * double($step) / $count)}]
        set y [expr {round($yd + ($yl - $yd) * double($step) / $count)}]
        if {[placeable $x $y]} {
            lappend points [list $x $y]
        }
    }
    return $points
}

proc long_net_repeaters {prefix spacing_um corner_um {only {}} {dry_run 0}} {
    long_nets::setup
    set long_nets::spacing_um $spacing_um
    set long_nets::corner_um $corner_um
    upvar #0 long_nets::block block long_nets::dbu dbu long_nets::master_name master_name
    set added 0
    set candidates [lmap name $only {$block findNet $name}]
    if {![llength $only]} {
        set candidates [$block getNets]
    }
    # a corner repeater makes two straight legs, which the second round spaces
    for {set round 0} {$round < 2} {incr round} {
        set work {}
        foreach net $candidates {
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [llength [$net getBTerms]]} {
                continue
            }
            set loads {}
            foreach iterm [$net getITerms] {
                if {$iterm ne $driver && [$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] isDoNotTouch]} {
                continue
            }
            lassign [long_nets::pin_point $driver] xd yd
            lassign [long_nets::pin_point [lindex $loads 0]] xl yl
            set points [long_nets::points $xd $yd $xl $yl]
            if {[llength $points]} {
                lappend work [list $net [lindex $loads 0] $points]
            }
        }
        if {![llength $work] || $dry_run} {
            foreach item $work {
                lassign $item net load points
                utl::info FLW 992 [format "long_nets: %s would get %d repeaters" [$net getName] [llength $points]]
                incr added [llength $points]
            }
            break
        }
        set candidates {}
        foreach item $work {
            lassign $item net load points
            set name [$net getName]
            utl::info FLW 992 [format "long_nets: %s, %d repeaters at %s" $name [llength $points] \
                [join [lmap point $points {format "(%.1f, %.1f)" {*}[lmap v $point {expr {$v / double($dbu)}}]}] " "]]
            # from the load back to the driver, each repeater driving the last
            set load_pin [long_nets::sta_pin $load]
            foreach point [lreverse $points] {
                lassign $point x y
                insert_buffer -load_pins $load_pin -buffer_cell $master_name \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
                # the tool appends a number to the names given: the new
                # repeater is the driver of the load's net now
                set new_net [get_nets -of_objects $load_pin]
                lappend candidates [sta::sta_to_db_net $new_net]
                set repeater [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction==output"]]
                set load_pin [get_pins [get_full_name $repeater]/A]
                incr added
            }
            lappend candidates [sta::sta_to_db_net [get_nets -of_objects $load_pin]]
        }
    }
    utl::info FLW 993 "long_nets: $added repeaters, straight runs over $spacing_um um and turns over $corner_um um"
    return $added
}
