# ==========================================================================
# clock_tree.tcl : core clock insertion delay and skew, flat
# ==========================================================================
# usage: sta -no_init -exit scripts/sta/clock_tree.tcl
# Always mode func at SS, whose constraints give the 5% late derate and the
# clock port's driving cell.

set ::env(MODE)   func
set ::env(CORNER) SS
set script_name clock_tree
source [file join [file dirname [info script]] load_flat.tcl]

set clock           clk
set insertion_limit 595.0
set skew_limit      100.0

# ==========================================================================
# Clock pins
# ==========================================================================

# Every flop on the clock, and both clock pins of every SRAM by name, since
# OpenSTA takes only the read clock for a register clock.
set sinks [all_registers -clock_pins -clock $clock]
set srams [get_cells -quiet -hierarchical * -filter "ref_name == fakeregfile_128x64"]
foreach sram $srams {
    lappend sinks [get_pins [get_full_name $sram]/rclk] [get_pins [get_full_name $sram]/wclk]
}
set sinks [lsort -unique $sinks]
if {![llength $sinks]} {
    fail "no register is clocked by $clock"
}

# ==========================================================================
# Insertion delay and skew
# ==========================================================================

# Both are taken from the late arrival of the rising edge, so the derate
# scales every pin alike and the skew is the spread of the tree itself.
set levels [dict create top {} $part {}]
set prefixes [lmap copy $copies {string cat [get_full_name $copy] /}]
foreach pin $sinks {
    set name    [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        fail "no arrival of $clock at $name"
    }
    set level top
    foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
            set level $part
            break
        }
    }
    dict lappend levels $level [list $arrival $name]
}

set all {}
dict for {level pins} $levels {
    if {![llength $pins]} {
        continue
    }
    set pins [lsort -real -index 0 $pins]
    set sum 0.0
    foreach entry $pins {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    puts [format "%s: %-9s %6d pins  earliest %6.1f  mean %6.1f  latest %6.1f ps" $script_name $level \
        [llength $pins] [lindex $pins 0 0] [expr {$sum / [llength $pins]}] [lindex $pins end 0]]
    lappend all {*}$pins
}
set all      [lsort -real -index 0 $all]
set earliest [lindex $all 0]
set latest   [lindex $all end]
set skew     [expr {[lindex $latest 0] - [lindex $earliest 0]}]

puts [format "%s: %d clock pins of %s (%d SRAMs)" $script_name [llength $all] $clock [llength $srams]]
puts [format "%s: insertion %6.1f ps at %s (limit %.0f)" $script_name {*}$latest $insertion_limit]
puts [format "%s: earliest  %6.1f ps at %s" $script_name {*}$earliest]
puts [format "%s: skew      %6.1f ps (limit %.0f)" $script_name $skew $skew_limit]

set failed 0
if {[lindex $latest 0] > $insertion_limit} {
    puts "$script_name: insertion delay over $insertion_limit ps"
    set failed 1
}
if {$skew > $skew_limit} {
    puts "$script_name: skew over $skew_limit ps"
    set failed 1
}
if {$failed} {
    fail "core clock tree outside the specification's targets"
}
puts "$script_name: PASS"
