# ==========================================================================
# route_layers.tcl : global-route layers and the partitions' M7
# ==========================================================================
# The trunk and the H-tree run on the upper layers, and over the partitions
# only M7 is free to the top.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7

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
# iterations again. Only the trunk and the H-tree keep the rule.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    if {![string match clk_trunk_* [$net getName]] && ![string match clk_htree_* [$net getName]]} {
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

# The resizer cannot buffer a net in front of a kept load, and at global
# route it stops on the first gather net that it tries (RSZ-3006). The
# nets from the gather cells to their rise buffers are kept as placed.
set kept_nets 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match gather_rise_* [$inst getName]]} {
        [[$inst findITerm A] getNet] setDoNotTouch 1
        incr kept_nets
    }
}
utl::info FLW 978 "route_layers: $kept_nets gather nets kept from the resizer"
