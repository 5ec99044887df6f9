# ==========================================================================
# route_regions.tcl : global-router regions closed around the partitions
# ==========================================================================
# Sourced before every global route of the top: the routing step
# (route_layers.tcl) and the routed ECO's incremental route (eco.tcl).

# The 6 um channels between the north row's columns have the full stack,
# while only M7 is free over the partitions, so where M7 over a pin group
# filled, the router took the nets between the middle channel and the
# north strip through these channels on M3 and M5, and through the 1.08 um
# side margins that the partition's abstract leaves open on M1 to M6. At
# about 130 um and three times M7's resistance, those nets ended 197 pins
# over the slew limit at SS after routing (top-14), and one M6 wire in a
# margin ended in a short against the partition's obstruction (perf_clear
# at u_part0). For the global router, the margins are closed on M2 to M6
# (no pin lies within 10 um of a side), the north channels on the vertical
# M3 and M5 (no cell sits in them, channel_cells.tcl), and M7 is derated
# by 10% instead of 25%, so that every net across the north row runs on
# M7. Closing M2 to M6 in the channels as well left the router at 50
# overflow iterations, and M3 and M5 closed with M7 at 10% converged in 10
# (global-route probes on top-14's tree). A region closes only the gcells
# (0.54 um) that lie inside it, so each region reaches 0.6 um beyond its
# edge: without that, the gcells across each partition edge kept M3 and
# M5, and 12 of the 1,024 gather rises still ran there; with it, none does
# (probes on top-15's tree).
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set side_margin 1.62
set gcell_pad 0.6
set rows [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rast_part"} {
        continue
    }
    set box [$inst getBBox]
    lassign [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                  [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] x0 y0 x1 y1
    foreach layer {M2 M3 M4 M5 M6} {
        set_global_routing_region_adjustment [list [expr {$x0 - $gcell_pad}] $y0 [expr {$x0 + $side_margin}] $y1] \
            -layer $layer -adjustment 1.0
        set_global_routing_region_adjustment [list [expr {$x1 - $side_margin}] $y0 [expr {$x1 + $gcell_pad}] $y1] \
            -layer $layer -adjustment 1.0
    }
    dict lappend rows $y0 [list $x0 $x1 $y1]
}
if {[dict size $rows] != 2} {
    utl::error FLW 957 "route_layers: [dict size $rows] rows of partitions, 2 expected"
}
set north_y [lindex [lsort -real [dict keys $rows]] end]
set north_row [lsort -real -index 0 [dict get $rows $north_y]]
for {set i 0} {$i < [llength $north_row] - 1} {incr i} {
    lassign [lindex $north_row $i] - channel_x0 top_y
    set channel_x1 [lindex $north_row [expr {$i + 1}] 0]
    foreach layer {M3 M5} {
        set_global_routing_region_adjustment [list [expr {$channel_x0 - $gcell_pad}] $north_y [expr {$channel_x1 + $gcell_pad}] $top_y] \
            -layer $layer -adjustment 1.0
    }
    utl::info FLW 958 [format "route_layers: north channel %.2f-%.2f um closed on M3 and M5" \
        $channel_x0 $channel_x1]
}
set_global_routing_layer_adjustment M7 0.10
