# ==========================================================================
# scan_stitch.tcl : top chains after the partitions' chains
# ==========================================================================
# Chains 0 to 7 leave the last partition (u_part4) and run through the
# top's core-clock flops to scan_out[0] to scan_out[7]. Chain 8 holds the
# register-clock flops from scan_in[8] to scan_out[8], so no chain mixes
# the clocks. SDFH has only QN, so the chains invert at every stage.

source $::env(TOP_FLOW_DIR)/outline.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set master [[ord::get_db] findMaster rast_part]
set layout [outline::layout [expr {double([$master getWidth]) / $dbu}] \
                [expr {double([$master getHeight]) / $dbu}]]
set west_x1  [expr {round([lindex [dict get $layout west] 2] * $dbu)}]
set north_y0 [expr {round([lindex [dict get $layout north] 1] * $dbu)}]

# ==========================================================================
# Flops by clock
# ==========================================================================

proc clock_root {term} {
    set net [$term getNet]
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^ICG} $name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    return none
}

# Core-clock flops follow one path: the middle channel from east to west,
# the west strip from south to north, then the north strip from west to
# east. Each chain takes an equal stretch of it.
set core_flops {}
set reg_flops  {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $north_y0} {
        set key [list 2 $x]
    } elseif {$x < $west_x1} {
        set key [list 1 $y]
    } else {
        set key [list 0 [expr {-$x}]]
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq "clk"} {
        lappend core_flops [list $inst {*}$key]
    } elseif {$root eq "reg_clk"} {
        lappend reg_flops [list $inst {*}$key]
    } else {
        utl::error FLW 970 "scan_stitch: [$inst getName] is clocked from $root"
    }
}
set core_flops [lsort -integer -index 1 [lsort -integer -index 2 $core_flops]]
set reg_flops  [lsort -integer -index 1 [lsort -integer -index 2 $reg_flops]]

# Each chain ends on one of the eight core flops nearest the scan ports, so
# that the path from a chain's last flop to its scan_out is short in mode
# func too. Ending in the north strip, chain 7 ran 800 um to its port and
# missed the port budget by 113 ps.
set port_box [[lindex [[$block findBTerm "scan_out\[0\]"] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set by_distance {}
foreach member $core_flops {
    set box [[lindex $member 0] getBBox]
    lappend by_distance [list [expr {abs([$box xMin] - $port_x) + abs([$box yMin] - $port_y)}] $member]
}
set chain_ends {}
foreach entry [lrange [lsort -integer -index 0 $by_distance] 0 7] {
    lappend chain_ends [lindex $entry 1]
}
set core_flops [lmap member $core_flops {
    expr {[lsearch -exact $chain_ends $member] >= 0 ? [continue] : $member}
}]

# ==========================================================================
# Ports
# ==========================================================================

proc port_buffer {name} {
    set bterm [$::block findBTerm $name]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    set core  [$::block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$::buffer getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$::buffer getHeight], [$box yMin]))}]
    set inst [odb::dbInst_create $::block $::buffer "scan_port_[string map {[ _ ] {}} $name]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
set ::block  $block
set ::buffer $buffer

# The RTL drives scan_out with a constant, through a buffer from a tie cell.
proc free_output {name} {
    set net [[$::block findBTerm $name] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
            utl::error FLW 971 "scan_stitch: $name is driven by [$inst getName]"
        }
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set tie_net [$input getNet]
            odb::dbInst_destroy $inst
            if {[llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
                odb::dbNet_destroy $tie_net
            }
        } else {
            odb::dbInst_destroy $inst
        }
    }
    return $net
}

proc stitch {chain start_net members} {
    set net $start_net
    foreach member $members {
        set flop [lindex $member 0]
        set si   [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
    }
    set out_net [free_output "scan_out\[$chain\]"]
    set out_buffer [port_buffer "scan_out\[$chain\]"]
    [$out_buffer findITerm A] connect $net
    [$out_buffer findITerm Y] connect $out_net
}

# ==========================================================================
# Stitch
# ==========================================================================

set last_part [$block findInst u_part4]
set count  [llength $core_flops]
set short  [expr {$count / 8}]
set long   [expr {$count % 8}]
set first  0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set length [expr {$short + ($chain < $long ? 1 : 0)}]
    set start  [[$last_part findITerm "scan_out\[$chain\]"] getNet]
    if {$start eq "NULL"} {
        set start [odb::dbNet_create $block "scan_part_out$chain"]
        [$last_part findITerm "scan_out\[$chain\]"] connect $start
    }
    stitch $chain $start [concat [lrange $core_flops $first [expr {$first + $length - 1}]] \
        [list [lindex $chain_ends $chain]]]
    lappend lengths [expr {$length + 1}]
    incr first $length
}

# scan_in[8] drives nothing in the RTL, so it may have no net yet.
set in_port [$block findBTerm "scan_in\[8\]"]
if {[$in_port getNet] eq "NULL"} {
    $in_port connect [odb::dbNet_create $block "scan_in_8"]
}
set in_buffer [port_buffer "scan_in\[8\]"]
[$in_buffer findITerm A] connect [$in_port getNet]
set start [odb::dbNet_create $block scan_chain8_in]
[$in_buffer findITerm Y] connect $start
stitch 8 $start $reg_flops
lappend lengths [llength $reg_flops]

utl::info FLW 972 "scan_stitch: top chains of $lengths flops after the partitions' chains"
