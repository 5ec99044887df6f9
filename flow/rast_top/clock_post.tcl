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
set repeated 0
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
    set repeater [odb::dbInst_create $block $repeater_master clk_far_repeater_$repeated]
    $repeater setLocation [expr {([$sink_box xMin] + [$driver_box xMin]) / 2}] \
                          [expr {([$sink_box yMin] + [$driver_box yMin]) / 2}]
    $repeater setPlacementStatus PLACED
    set out [odb::dbNet_create $block clk_far_repeater_${repeated}_out]
    $out setSigType CLOCK
    $clock_pin disconnect
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $out
    $clock_pin connect $out
    $repeater setDoNotTouch 1
    utl::info FLW 959 [format "clock: repeater halfway to %s, %.1f um from %s" \
        [$inst getName] $distance [[$driver getInst] getName]]
    incr repeated
}
utl::info FLW 959 "clock: $repeated register clock pins more than $far_limit um from their driver repeated"
estimate_parasitics -placement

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
