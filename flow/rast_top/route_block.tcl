# ==========================================================================
# route_block.tcl : partitions back to BLOCK masters
# ==========================================================================
# route_layers.tcl makes the partition master a CORE master for the global
# router. Every later step reads it as the BLOCK that its LEF declares.
set master [[ord::get_db] findMaster rast_part]
if {$master eq "NULL"} {
    utl::error FLW 971 "route_block: no rast_part master"
}
$master setType BLOCK

foreach command {detailed_placement check_placement} {
    if {[llength [info commands ::${command}_as_block]]} {
        rename ::$command {}
        rename ::${command}_as_block ::$command
    }
}
