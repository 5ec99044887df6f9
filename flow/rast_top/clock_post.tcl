# ==========================================================================
# clock_post.tcl : register clock balance, then timing repair
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Delay buffers go in at the root of a tree, one at a time, until the mean
# arrival at its pins comes within 20 ps of the target.
proc delay_root {name root_net pins target} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set driver [$root_net getFirstOutput]
    if {$driver ne "NULL"} {
        set box [[$driver getInst] getBBox]
    } else {
        set box [[lindex [$root_net getBTerms] 0] getBBox]
    }
    set added 0
    for {set round 0} {$round < 32} {incr round} {
        if {$target - [mean_arrival $pins] < 20.0} {
            break
        }
        set inst [odb::dbInst_create $block $master ${name}_$round]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        set out [odb::dbNet_create $block ${name}_${round}_out]
        $out setSigType CLOCK
        foreach iterm [$root_net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            $iterm disconnect
            $iterm connect $out
        }
        [$inst findITerm A] connect $root_net
        [$inst findITerm Y] connect $out
        $inst setDoNotTouch 1
        set root_net $out
        incr added
        estimate_parasitics -placement
    }
    utl::info FLW 965 [format "clock: %d delay buffers at %s, mean %.1f ps against %.1f ps" \
        $added $name [mean_arrival $pins] $target]
}

# ==========================================================================
# Top registers against the partitions
# ==========================================================================

# The partitions' registers see the H-tree's arrival at their pins plus
# the partition's own mean latency, which the partition views record.
set handle [open $::env(PART_ABSTRACT_DIR)/rast_part_latency.txt]
set part_latency [lindex [read $handle] 0]
close $handle

set part_pins {}
set part_x0   1e12
set north_y0  0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend part_pins [get_pins [$inst getName]/clk]
        set part_x0  [expr {min($part_x0, [[$inst getBBox] xMin])}]
        set north_y0 [expr {max($north_y0, [[$inst getBBox] yMax])}]
    }
}

set top_pins  [dict create west {} north {} middle {}]
set core_pins {}
set reg_pins  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        continue
    }
    set pin    [get_pins $name/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    if {[get_name $clocks] eq "reg_clk"} {
        lappend reg_pins $pin
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] >= $north_y0} {
        dict lappend top_pins north $pin
    } elseif {[$box xMax] <= $part_x0} {
        dict lappend top_pins west $pin
    } else {
        dict lappend top_pins middle $pin
    }
    if {[string match u_regs/* $name] || [string match u_link/* $name]} {
        lappend core_pins $pin
    }
}
if {![llength $part_pins] || ![llength $reg_pins] || ![llength $core_pins]} {
    utl::error FLW 964 "clock: missing partition, west-strip or register-clock pins"
}

set part_target [expr {[mean_arrival $part_pins] + $part_latency}]
foreach strip {west north middle} {
    set pins [dict get $top_pins $strip]
    if {![llength $pins]} {
        utl::error FLW 966 "clock: no top registers in the $strip strip"
    }
    delay_root clk_top_delay_$strip [[[$block findInst clk_top_tap_$strip] findITerm Y] getNet] \
        $pins $part_target
}

# ==========================================================================
# Register clock
# ==========================================================================

# The register file and the link exchange data across the two clocks in the
# west strip, so reg_clk must reach its registers with the core clock's
# latency there.
delay_root clk_reg_delay [[$block findBTerm reg_clk] getNet] $reg_pins [mean_arrival $core_pins]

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
