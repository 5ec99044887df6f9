# ==========================================================================
# clock.tcl : core clock trunk, H-tree and top taps
# ==========================================================================
# The core clock runs from the southwest corner pin up the west strip and
# east along the middle channel to the H-tree centre, which lies midway
# between the eight partition clock pins. The H-tree has three levels, the
# last one a buffer a column between the column's two pins. Each column
# buffer also feeds a tap in the middle channel, each half buffer a riser
# to a tap in the north strip above each of its columns, and the west half
# buffer one more riser back to the west strip's tap, so the top's
# registers hang on short trees next to their column. The tree builder
# buffers only the taps and the register clock.

set ::kept_nets {}
set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]
set block   $::block

set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set tree_master  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# A buffer's own delay (about 25 ps at SS) outweighs the wire's on M6 and
# M7, so the trunk has a buffer at most every 140 um, not every 70.
set step 140.0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc clock_buffer {name master x y input_net {keep_net 1}} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $inst setDoNotTouch 1
    if {$keep_net} {
        lappend ::kept_nets $output
    }
    return $output
}

# ==========================================================================
# Clock gates
# ==========================================================================

# The top's own clock gates drove up to 257 flops each along the north
# strip, with three buffer levels below them, so that strip's registers
# came up to 94 ps after the others and the port registers there missed
# port skew (top-12). They are cloned into groups of at most 16 flops
# within 24 um, as in the partition, before the sinks are read, so that
# each clone joins the tap of its own group.
source $::env(TOP_FLOW_DIR)/../rast_part/gate_clones.tcl

# ==========================================================================
# Sinks
# ==========================================================================

set port      [$block findBTerm clk]
set port_net  [$port getNet]
set part_pins {}
set top_sinks {}
foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend part_pins $iterm
    } else {
        lappend top_sinks $iterm
    }
}
if {[llength $part_pins] != 8} {
    utl::error FLW 960 "clock: [llength $part_pins] partition clock pins on clk, 8 expected"
}

# partition pins by column, and the channel's middle line
set columns [dict create]
set pin_y   0.0
foreach iterm $part_pins {
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend columns [format %.3f $x] $iterm
    set pin_y [expr {$pin_y + $y / 8}]
}
set column_x [lsort -real [dict keys $columns]]
if {[llength $column_x] != 4} {
    utl::error FLW 961 "clock: partition clock pins in [llength $column_x] columns, 4 expected"
}
set centre_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]

# The trunk and H-tree buffers stand on three lines 1.4 um (about 17 M6
# tracks) apart, in the gap between two of the power grid's M6 strap pairs
# below the partition pins' line (y 131.2 um). A strap pair covers that
# line's global-route row, and the router left M6 over buffer pins there.
# On a single line the clock nets ran side by side on M6 and coupled to
# each other (32 of the root net's 55 fF in run top-29), so the trunk and
# the root buffer take the lowest line, the half buffers the middle one,
# and the column buffers, risers and middle-channel taps the highest. Each
# net then keeps to one line with a single jog at its driver.
set strap_y {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
                continue
            }
            if {[um [$wire xMin]] <= $centre_x && [um [$wire xMax]] >= $centre_x} {
                lappend strap_y [um [expr {([$wire yMin] + [$wire yMax]) / 2}]]
            }
        }
    }
}
# Each pair is a VSS and a VDD strap about 0.4 um apart.
set pairs {}
foreach y [lsort -real -unique $strap_y] {
    if {[llength $pairs] && $y - [lindex $pairs end end] < 1.0} {
        lset pairs end end $y
    } else {
        lappend pairs [list $y $y]
    }
}
if {[llength $pairs] == 0} {
    utl::error FLW 983 "clock: no M6 power strap crosses the H-tree centre"
}
set line_y $pin_y
for {set i 1} {$i < [llength $pairs]} {incr i} {
    lassign [lindex $pairs $i] lo hi
    if {$lo - 0.5 <= $pin_y && $hi + 0.5 >= $pin_y} {
        set line_y [expr {([lindex $pairs [expr {$i - 1}] 1] + $lo) / 2}]
    }
}
set line_step 1.4
set trunk_y  [expr {$line_y - $line_step}]
set half_y   $line_y
set column_y [expr {$line_y + $line_step}]
utl::info FLW 984 [format "clock: partition pins' line y %.3f um; trunk and root at y %.3f, half buffers at %.3f, columns, risers and taps at %.3f um" \
    $pin_y $trunk_y $half_y $column_y]

# ==========================================================================
# Trunk
# ==========================================================================

# Up the middle of the west strip, then east along the middle channel
set port_box [$port getBBox]
set port_y   [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set part_x0  [lindex [lsort -real [lmap iterm $part_pins {um [[[$iterm getInst] getBBox] xMin]}]] 0]
set strip_x  [expr {([um [[$block getCoreArea] xMin]] + $part_x0) / 2}]

set points [list [list $strip_x $port_y]]
set rise [expr {$trunk_y - $port_y}]
set count [expr {int(ceil($rise / $step))}]
for {set i 1} {$i <= $count} {incr i} {
    lappend points [list $strip_x [expr {$port_y + $rise * $i / $count}]]
}
set run [expr {$centre_x - $strip_x}]
set count [expr {int(ceil($run / $step))}]
for {set i 1} {$i < $count} {incr i} {
    lappend points [list [expr {$strip_x + $run * $i / $count}] $trunk_y]
}

foreach iterm [$port_net getITerms] {
    $iterm disconnect
}
set net $port_net
set index 0
foreach point $points {
    set net [clock_buffer clk_trunk_$index $trunk_master {*}$point $net]
    incr index
}
utl::info FLW 962 [format "clock: trunk of %d buffers, %.1f um up and %.1f um east" \
    $index $rise $run]

# ==========================================================================
# H-tree
# ==========================================================================

# Each column buffer drives its two partition pins across the channel and
# the column's middle tap, and each half buffer also drives the risers of
# its two columns.
set north_y0 0.0
foreach iterm $part_pins {
    set north_y0 [expr {max($north_y0, [um [[[$iterm getInst] getBBox] yMax]])}]
}
set north_y [expr {$north_y0 + 6.0}]

set root_net [clock_buffer clk_htree_root $trunk_master $centre_x $trunk_y $net]
set halves [list \
    [list west [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] [lrange $column_x 0 1]] \
    [list east [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}] [lrange $column_x 2 3]]]
set column_nets [dict create]
set half_nets   [dict create]
foreach half $halves {
    lassign $half side half_x half_columns
    set half_net [clock_buffer clk_htree_$side $trunk_master $half_x $half_y $root_net]
    foreach x $half_columns {
        set column [lsearch -real $column_x $x]
        set column_net [clock_buffer clk_htree_column$column $tree_master $x $column_y $half_net]
        foreach iterm [dict get $columns $x] {
            $iterm connect $column_net
        }
        dict set column_nets $column $column_net
        dict set half_nets $column $half_net
    }
}

# ==========================================================================
# Top registers
# ==========================================================================

# The west strip's tap hangs on a riser from the H-tree's west half buffer,
# run back along the middle channel. On the trunk's corner, as in top-13,
# it needed nine delay buffers, so its arrival was mostly cell delay where
# the north strip's is mostly wire. Balanced at SS on routed top-13, the
# west strip's registers then came 44 to 69 ps before the north taps' at
# FF.
#
# The north strip and the middle channel hang on a tap of the nearest
# column. A column's north tap is fed by a riser over the north partition
# on M7 from the H-tree's half buffer, not from the column buffer, whose
# stage is about 45 ps: with the partitions' latency at 187 ps, the north
# strip's leaves came 85 to 120 ps after the target at the tree step
# (top-12). Taps are made only where registers need them, and are delayed
# to the partitions' latency after the tree (clock_post.tcl).
set ::north_y0 $north_y0
set ::part_x0  $part_x0
proc tap_of {inst column_x} {
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < $::part_x0 && $y <= $::north_y0} {
        return west
    }
    set nearest 0
    foreach candidate $column_x {
        if {abs($x - $candidate) < abs($x - [lindex $column_x $nearest])} {
            set nearest [lsearch -real $column_x $candidate]
        }
    }
    if {$y > $::north_y0} {
        return north$nearest
    }
    return middle$nearest
}

set taps [dict create]
foreach iterm $top_sinks {
    set tap [tap_of [$iterm getInst] $column_x]
    if {![dict exists $taps $tap]} {
        regexp {^([a-z]+)([0-9]*)$} $tap -> strip column
        if {$strip eq "west"} {
            set riser_net [clock_buffer clk_riser_west $trunk_master [expr {[lindex $column_x 0] - 9.0}] \
                $column_y [dict get $half_nets 0]]
            set tap_net [clock_buffer clk_top_tap_west $tree_master $strip_x $column_y $riser_net 0]
        } elseif {$strip eq "middle"} {
            set x [lindex $column_x $column]
            set tap_net [clock_buffer clk_top_tap_$tap $tree_master [expr {$x + 3.0}] $column_y \
                [dict get $column_nets $column] 0]
        } else {
            set x [lindex $column_x $column]
            set riser_net [clock_buffer clk_riser$column $trunk_master [expr {$x - 3.0}] $column_y \
                [dict get $half_nets $column]]
            set tap_net [clock_buffer clk_top_tap_$tap $tree_master $x $north_y $riser_net 0]
        }
        dict set taps $tap $tap_net
    }
    $iterm connect [dict get $taps $tap]
    dict incr counts $tap
}

# nets for the tree builder: the taps and the register clock. The cloned
# gates drive their groups directly, as in the partition, and the tree
# builder clusters them with the flops.
set reg_net   [[$block findBTerm reg_clk] getNet]
set tree_nets [list [$reg_net getName]]
foreach source_net [dict values $taps] {
    lappend tree_nets [$source_net getName]
}
utl::info FLW 963 "clock: top sinks on the taps: [lsort -stride 2 -index 0 $counts]; [llength $tree_nets] nets for the tree builder"

# The trunk and H-tree nets are kept from the tree builder's wire repair,
# which cannot buffer between kept buffers.
foreach kept $::kept_nets {
    $kept setDoNotTouch 1
}

set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
