# ==========================================================================
# abstract.tcl : partition LEF and timing view of one corner
# ==========================================================================
# Runs inside the partition's flow settings (ORFS 'run'), once for each
# corner: with several corners loaded, the fast view would get the slow
# corner's clock-to-output and hide hold misses at the top.

set corner $::env(VIEW_CORNER)
set libraries [dict get [dict create \
    slow $::env(SLOW_LIB_FILES) \
    fast $::env(FAST_LIB_FILES) \
    typ  [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]] $corner]

foreach library $libraries {
    read_liberty $library
}
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# ==========================================================================
# Constraints of the view
# ==========================================================================

# write_timing_model counts the clock port's driving cell into every arc
# (about 25 ps), and the top adds its own at its pin, so the partition's SDC
# is read with the clock port left out of set_driving_cell.
rename set_driving_cell partition_set_driving_cell
proc set_driving_cell {args} {
    set ports [lmap port [lindex $args end] {
        if {[get_full_name $port] eq "clk"} continue
        set port
    }]
    if {[llength $ports]} {
        partition_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename partition_set_driving_cell set_driving_cell

# The top derates and adds uncertainty to the view's arcs itself.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set_clock_uncertainty 0 [all_clocks]

# A view from before the clock tree has ideal clocks; after it, the arcs
# carry the partition's own insertion delay.
if {[llength [get_cells -quiet clkbuf_*]]} {
    set_propagated_clock [all_clocks]
}

# A routed partition is timed from its extracted parasitics.
set spef [file rootname $::env(VIEW_DB)].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ==========================================================================
# Views
# ==========================================================================

write_timing_model -library_name rast_part_$corner $::env(VIEW_DIR)/rast_part_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rast_part.lef

    # Mean clock latency inside the partition, from its pin to every
    # register clock pin, for the top's tree to balance against.
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            continue
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    set handle [open $::env(VIEW_DIR)/rast_part_latency.txt w]
    puts $handle [format "%.1f %d" [expr {$count ? $total / $count : 0.0}] $count]
    close $handle
}
