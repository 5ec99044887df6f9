# ==========================================================================
# macros.tcl : partition placement in two rows of four
# ==========================================================================

source $::env(TOP_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]

# partition instances by master
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rast_part"} {
        lappend partitions [$inst getName]
    }
}
if {[llength $partitions] != 8} {
    error "macros: [llength $partitions] instances of rast_part, expected 8"
}

set master [[ord::get_db] findMaster rast_part]
set dbu [$block getDbUnitsPerMicron]
set layout [outline::layout [expr {double([$master getWidth]) / $dbu}] \
                [expr {double([$master getHeight]) / $dbu}]]

# The north row is mirrored about the x axis, so that every pin edge faces
# the middle channel.
foreach name [lsort -dictionary $partitions] {
    if {![regexp {^u_part([0-7])$} $name -> index]} {
        error "macros: unexpected partition instance $name"
    }
    lassign [dict get $layout p$index] x y orientation
    place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] \
        -orientation $orientation
    puts "macros: $name at [format %.3f $x] [format %.3f $y] $orientation"
}
