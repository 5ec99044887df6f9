# ==========================================================================
# clock_post.tcl : register clock balance, then timing repair
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(TOP_FLOW_DIR)/clock_procs.tcl

# One delay buffer adds about 25 ps at SS.
set delay_step 25.0

# ==========================================================================
# Far register clock pins
# ==========================================================================

# The tree builder hung u_rst_reg's register at the southwest corner on a
# leaf 104.9 um away, which put 91.3 ps of clock slew on it at TT against
# 60 ps once routed (top-14); the next farthest register pin was 78.6 um
# from its driver and passed. A clock buffer halfway along each such wire
# quarters its RC. On top-15, u_credit_slice/credit_q[4] and [5], 76.9 and
# 76.7 um from their leaf, reached 71.1 ps at TT once routed, so the limit
# is 70 um, which takes in those two, gate_clone_66 (78.6 um) and
# u_bcast_slice1/_234_ (76.5 um); the next register is 58.9 um away.
set far_limit 70.0
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# The net that a register's clock comes from at the top of its tree: the
# output of its tap buffer, or the reg_clk port's net. Only buffers may lie
# between; behind a clock gate the register keeps its place.
proc tap_root_net {net} {
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {[string match clk_top_tap_* [$inst getName]]} {
            return $net
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
}

# On top-27 the tree builder hung u_rst_corner's register, at the southwest
# corner, 128.8 um below a wire buffer of the west leaf, so that it came
# three buffers below the leaf and 60 ps after the mean: it set the
# insertion (592.6 of 595 ps), the skew (88.5 of 100 ps) and the port skew
# of clk at SS (49.8 of 50 ps), and the wire buffer's net broke the clock
# slew limit on two registers beside it. A register more than 120 um from
# its driver now gets a branch of its own from its tap, a buffer halfway,
# which the leaf padding below delays to the target like any other leaf.
# The next farthest register there was 105.1 um away (u_rst_reg, on
# reg_clk), and passed with a repeater.
set branch_limit 120.0
set repeated 0
set branched 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    set sink_box   [$inst getBBox]
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {double(abs([$sink_box xMin] - [$driver_box xMin])
                               + abs([$sink_box yMin] - [$driver_box yMin])) / $dbu}]
    if {$distance <= $far_limit} {
        continue
    }
    set root NULL
    if {$distance > $branch_limit} {
        set root [tap_root_net $net]
    }
    if {$root ne "NULL"} {
        set root_driver NULL
        foreach iterm [$root getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set root_driver $iterm
            }
        }
        if {$root_driver ne "NULL"} {
            set root_box [[$root_driver getInst] getBBox]
        } else {
            set root_box [[lindex [$root getBTerms] 0] getBBox]
        }
        set name clk_far_branch_$branched
        set from_box $root_box
        set input_net $root
        set from_name [$root getName]
        incr branched
    } else {
        set name clk_far_repeater_$repeated
        set from_box $driver_box
        set input_net $net
        set from_name [[$driver getInst] getName]
        incr repeated
    }
    set repeater [odb::dbInst_create $block $repeater_master $name]
    $repeater setLocation [expr {([$sink_box xMin] + [$from_box xMin]) / 2}] \
                          [expr {([$sink_box yMin] + [$from_box yMin]) / 2}]
    $repeater setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    $clock_pin disconnect
    [$repeater findITerm A] connect $input_net
    [$repeater findITerm Y] connect $out
    $clock_pin connect $out
    $repeater setDoNotTouch 1
    utl::info FLW 959 [format "clock: %s halfway to %s, %.1f um from %s, fed from %s" \
        $name [$inst getName] $distance [[$driver getInst] getName] $from_name]
}
utl::info FLW 959 "clock: register clock pins more than $far_limit um from their driver: $repeated repeated, $branched on branches from their tap"
estimate_parasitics -placement

# ==========================================================================
# Clock slew at register pins
# ==========================================================================

# On top-27, eight registers of the west strip's leaf read 58.0 to 62.7 ps
# of clock slew at SS here, from the placement's estimate; routed, three of
# them broke the limit of 60 ps at TT (62.7, 61.4 and 60.1 ps), and the
# closure ECO, which looks for 75 ps at SS, let them through. Routed slew
# at SS came out up to 1.18 times this estimate (u_binner/bcast_item_q[90],
# 53.6 against 63.3 ps) and TT about 0.96 times SS, so a pin over 45 ps
# here is mended: a buffer's loads on the far side of the worst pin (at
# least half its distance along the line from the driver) get a copy of
# the buffer of their own, fed from the same net and placed at their mean;
# where all the loads lie so, the buffer moves to their mean; a clock gate
# takes the larger gate of the partition's gate clones.
set slew_limit 45.0
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set cloned 0
proc clock_register_slews {block} {
    set slews {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        lappend slews [list [get_property [get_pins [$inst getName]/CLK] slew_max] $clock_pin]
    }
    return [lsort -real -decreasing -index 0 $slews]
}
proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
for {set round 0} {$round < 3} {incr round} {
    set worst_pins [dict create]
    foreach entry [clock_register_slews $block] {
        lassign $entry slew clock_pin
        if {$slew <= $slew_limit} {
            break
        }
        set net_name [[$clock_pin getNet] getName]
        if {![dict exists $worst_pins $net_name]} {
            dict set worst_pins $net_name [list $clock_pin $slew]
        }
    }
    if {![dict size $worst_pins]} {
        break
    }
    foreach net_name [lsort [dict keys $worst_pins]] {
        lassign [dict get $worst_pins $net_name] worst slew
        set net [$block findNet $net_name]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            utl::warn FLW 970 [format "clock: %s %.1f ps on %s, which no cell drives" \
                [[$worst getInst] getName] $slew $net_name]
            continue
        }
        set dinst  [$driver getInst]
        set master [[$dinst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$master eq [$gate_master getName]} {
                utl::warn FLW 970 [format "clock: %s %.1f ps below %s, already the larger gate" \
                    [[$worst getInst] getName] $slew [$dinst getName]]
                continue
            }
            $dinst swapMaster $gate_master
            utl::info FLW 971 [format "clock: %s %.1f ps, gate %s from %s to %s" \
                [[$worst getInst] getName] $slew [$dinst getName] $master [$gate_master getName]]
            continue
        }
        if {![string match BUF* $master] || [$dinst isDoNotTouch]} {
            utl::warn FLW 970 [format "clock: %s %.1f ps below %s (%s), left as it is" \
                [[$worst getInst] getName] $slew [$dinst getName] $master]
            continue
        }
        lassign [iterm_point $driver] px py
        lassign [iterm_point $worst] wx wy
        set vx [expr {$wx - $px}]
        set vy [expr {$wy - $py}]
        set length2 [expr {$vx * $vx + $vy * $vy}]
        set far {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            incr loads
            lassign [iterm_point $iterm] sx sy
            if {($sx - $px) * $vx + ($sy - $py) * $vy >= 0.5 * $length2} {
                lappend far $iterm
            }
        }
        set mx 0.0
        set my 0.0
        foreach iterm $far {
            lassign [iterm_point $iterm] sx sy
            set mx [expr {$mx + $sx / [llength $far]}]
            set my [expr {$my + $sy / [llength $far]}]
        }
        if {[llength $far] == $loads} {
            $dinst setLocation [expr {round($mx)}] [expr {round($my)}]
            utl::info FLW 971 [format "clock: %s %.1f ps, %s moved to its %d loads at (%.1f, %.1f)" \
                [[$worst getInst] getName] $slew [$dinst getName] $loads [expr {$mx / $dbu}] [expr {$my / $dbu}]]
            continue
        }
        set clone [odb::dbInst_create $block [$dinst getMaster] clk_slew_clone_$cloned]
        $clone setLocation [expr {round($mx)}] [expr {round($my)}]
        $clone setPlacementStatus PLACED
        set out [odb::dbNet_create $block clk_slew_clone_${cloned}_out]
        $out setSigType CLOCK
        [$clone findITerm A] connect [[$dinst findITerm A] getNet]
        [$clone findITerm Y] connect $out
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $out
        }
        utl::info FLW 971 [format "clock: %s %.1f ps, %d of the %d loads of %s on clk_slew_clone_%d at (%.1f, %.1f)" \
            [[$worst getInst] getName] $slew [llength $far] $loads [$dinst getName] $cloned \
            [expr {$mx / $dbu}] [expr {$my / $dbu}]]
        incr cloned
    }
    estimate_parasitics -placement
}
set worst [lindex [clock_register_slews $block] 0]
utl::info FLW 972 [format "clock: highest register clock slew %.1f ps at SS, at %s (limit here %.1f ps)" \
    [lindex $worst 0] [[[lindex $worst 1] getInst] getName] $slew_limit]

# ==========================================================================
# Top registers against the partitions
# ==========================================================================

# The partitions' registers see the H-tree's arrival at their pins plus
# the partition's own mean latency, which the partition views record.
set handle [open $::env(PART_ABSTRACT_DIR)/rast_part_latency.txt]
set part_latency [lindex [read $handle] 0]
close $handle

set part_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend part_pins [get_pins [$inst getName]/clk]
    }
}
if {![llength $part_pins]} {
    utl::error FLW 964 "clock: no partition clock pins"
}
# The views record the partition's latency without derate, and the pin
# arrivals here carry the 5% late derate of the SDC.
set target [expr {[mean_arrival $part_pins] + 1.05 * $part_latency}]
foreach inst [lsort [lmap inst [$block getInsts] {
    expr {[regexp {^clk_(trunk|htree|riser)} [$inst getName]] ? [$inst getName] : [continue]}
}]] {
    utl::info FLW 969 [format "clock: %-18s %.1f ps" $inst [get_property [get_pins $inst/Y] arrival_max_rise]]
}
utl::info FLW 969 [format "clock: partition pins %.1f ps, latency inside %.1f ps" \
    [mean_arrival $part_pins] $part_latency]

# Each tap, and the register clock at its port, is delayed until its latest
# leaf reaches the target; the earlier leaves are padded after that.
set roots {}
foreach inst [$block getInsts] {
    if {[string match clk_top_tap_* [$inst getName]]} {
        lappend roots [list [string range [$inst getName] 12 end] [[$inst findITerm Y] getNet] [$inst getBBox]]
    }
}
set reg_port [$block findBTerm reg_clk]
lappend roots [list reg [$reg_port getNet] [$reg_port getBBox]]

foreach root $roots {
    lassign $root name net box
    set leaves [clock_leaves $net]
    if {![llength $leaves]} {
        utl::error FLW 966 "clock: no registers below the $name tap"
    }
    set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {mean_arrival [lindex $leaf 1]}]]
    set count [expr {int(floor(($target - $latest) / $delay_step + 0.3))}]
    if {$count > 0} {
        set loads [lmap iterm [$net getITerms] {
            expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}
        }]
        delay_chain clk_top_delay_$name $net $loads $count [$box xMin] [$box yMin]
    }
    utl::info FLW 965 [format "clock: %d delay buffers at the %s tap, latest leaf %.1f ps against %.1f ps" \
        [expr {max($count, 0)}] $name $latest $target]
}
estimate_parasitics -placement

# ==========================================================================
# Leaf padding
# ==========================================================================

# Leaves under a clock gate or at the far end of a tap arrive later than
# their neighbours. Every earlier leaf gets delay buffers in front of its
# driver, in two rounds, so that all top registers arrive together.
for {set round 0} {$round < 2} {incr round} {
    set padded 0
    set added  0
    foreach root $roots {
        lassign $root name net box
        foreach leaf [clock_leaves $net] {
            lassign $leaf input registers
            set count [expr {int(floor(($target - [mean_arrival $registers]) / $delay_step + 0.5))}]
            if {$count < 1} {
                continue
            }
            set inst [$input getInst]
            set box  [$inst getBBox]
            delay_chain clk_pad_${round}_$padded [$input getNet] [list $input] $count [$box xMin] [$box yMin]
            incr padded
            incr added $count
        }
    }
    estimate_parasitics -placement
    utl::info FLW 967 "clock: round $round padded $padded leaves with $added delay buffers"
}

set top_pins {}
foreach root $roots {
    foreach leaf [clock_leaves [lindex $root 1]] {
        lappend top_pins {*}[lindex $leaf 1]
    }
}
set arrivals [lmap pin $top_pins {get_property $pin arrival_max_rise}]
utl::info FLW 968 [format "clock: top registers from %.1f to %.1f ps, mean %.1f ps, against %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_arrival $top_pins] $target]

# ==========================================================================
# Timing repair
# ==========================================================================

repair_timing_helper

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
source $::env(FLOW_COMMON)/supplies.tcl

estimate_parasitics -placement
report_clock_latency -clock clk
report_worst_slack -max
report_worst_slack -min
report_tns
