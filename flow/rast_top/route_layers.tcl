# ==========================================================================
# route_layers.tcl : global-route layers and the partitions' M7
# ==========================================================================
# The clock nets above the leaves (trunk, H-tree, risers, taps and the
# trees' upper levels) run on M6 and M7, which have 60% of the resistance
# of M4 and M5. Over the partitions only M7 is free to the top.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# The repair after global route keeps a larger hold margin (GRT_HOLD_MARGIN).
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)

# The global router blocks every routing layer over an instance of a BLOCK
# master, whatever its obstructions, so M7 over the partitions had no
# capacity and the tile buses overflowed onto M3 and M5 there. While the
# router runs, the partition master is a CORE master, whose obstructions
# (M1 to M6) block the layers one by one. The placement commands of the
# step see a BLOCK, since a CORE master off the rows fails check_placement,
# and route_block.tcl makes it a BLOCK again before the database is written.
set ::partition_master [[ord::get_db] findMaster rast_part]
if {$::partition_master eq "NULL"} {
    utl::error FLW 970 "route_layers: no rast_part master"
}
$::partition_master setType CORE

# Closed regions and M7's derating (route_regions.tcl says why).
source $::env(TOP_FLOW_DIR)/route_regions.tcl

foreach command {detailed_placement check_placement} {
    if {[llength [info commands ::${command}_as_block]]} {
        continue
    }
    rename ::$command ::${command}_as_block
    proc ::$command {args} [format {
        $::partition_master setType BLOCK
        set status [catch {uplevel 1 [list ::%s_as_block {*}$args]} result options]
        $::partition_master setType CORE
        return -options $options $result
    } $command]
}

# The tree builder gives its root nets a double-spacing rule, and the router
# drops it one congested net at a time, each time starting its overflow
# iterations again. Only the trunk, the H-tree and the risers keep the rule.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    if {![regexp {^clk_(trunk|htree|riser)} [$net getName]]} {
        $net setNonDefaultRule NULL
    }
}

source $::env(TOP_FLOW_DIR)/channel_cells.tcl

# The trunk, H-tree, delay and scan-enable buffers are created by script
# and kept from the resizer, and global_connect skips a do-not-touch cell,
# so their supply pins were left open. They are connected here.
set kept_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept_cells $inst
    }
}
global_connect
foreach inst $kept_cells {
    $inst setDoNotTouch 1
}
utl::info FLW 976 "route_layers: supplies connected on [llength $kept_cells] do-not-touch cells"

# The trunk, H-tree and riser nets get their M6 before the signal nets of
# the middle channel (clock_route.tcl says why).
source $::env(TOP_FLOW_DIR)/clock_route.tcl
