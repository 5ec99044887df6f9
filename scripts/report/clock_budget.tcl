# ==========================================================================
# clock_budget.tcl : core clock insertion split into budget shares
# ==========================================================================
# usage: sta -no_init -exit scripts/report/clock_budget.tcl, with the inputs
# of scripts/sta/clock_tree.tcl

set ::env(MODE)   func
set ::env(CORNER) SS
set script_name clock_budget
source [file join [file dirname [file dirname [file normalize [info script]]]] sta load_flat.tcl]

set clock clk

# ==========================================================================
# Clock pins by level
# ==========================================================================

# Every flop on the clock and both clock pins of every SRAM, as in the
# clock tree check
set sinks [all_registers -clock_pins -clock $clock]
foreach sram [get_cells -quiet -hierarchical * -filter "ref_name == fakeregfile_128x64"] {
    lappend sinks [get_pins [get_full_name $sram]/rclk] [get_pins [get_full_name $sram]/wclk]
}
set sinks [lsort -unique $sinks]

set top_pins {}
set copy_pins [dict create]
foreach pin $sinks {
    set name [get_full_name $pin]
    set owner top
    foreach copy $copies {
        if {[string first [get_full_name $copy]/ $name] == 0} {
            set owner [get_full_name $copy]
            break
        }
    }
    if {$owner eq "top"} {
        lappend top_pins $pin
    } else {
        dict lappend copy_pins $owner $pin
    }
}

# A hierarchical pin has no arrival, so a partition's pin is read at the
# inputs that its clock net reaches inside the partition.
set entry_pins [dict create]
foreach copy $copies {
    set name [get_full_name $copy]
    set inside {}
    foreach pin [get_pins -quiet -of_objects [get_nets $name/clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"
                && [string first $name/ [get_full_name $pin]] == 0} {
            lappend inside $pin
        }
    }
    if {![llength $inside]} {
        fail "no clock input inside $name"
    }
    dict set entry_pins $name $inside
}

set port_loads [get_pins -quiet -of_objects [get_nets $clock] -filter "direction == input"]
if {[llength $port_loads] != 1} {
    fail "the clock port drives [llength $port_loads] pins, one buffer expected"
}

# ==========================================================================
# Shares
# ==========================================================================

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc spread {pins} {
    set arrivals [lmap pin $pins {arrival $pin}]
    set sum 0.0
    foreach value $arrivals {
        set sum [expr {$sum + $value}]
    }
    list [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$arrivals]
}

proc shares {title} {
    global port_loads copies entry_pins copy_pins top_pins script_name

    set driver [arrival $port_loads]
    set entries {}
    set inside_means {}
    set inside_latest {}
    set latest_part 0.0
    foreach copy $copies {
        set name [get_full_name $copy]
        set entry [lindex [spread [dict get $entry_pins $name]] 1]
        lassign [spread [dict get $copy_pins $name]] low mean high
        lappend entries $entry
        lappend inside_means [expr {$mean - $entry}]
        lappend inside_latest [expr {$high - $entry}]
        set latest_part [expr {max($latest_part, $high)}]
        puts [format "%s: %-7s %-9s pin %6.1f  inside mean %6.1f  latest %6.1f ps" \
            $script_name $title $name $entry [expr {$mean - $entry}] [expr {$high - $entry}]]
    }
    lassign [spread $top_pins] top_low top_mean top_high
    set all_low [expr {min($top_low, [tcl::mathfunc::min {*}[lmap copy $copies {
        lindex [spread [dict get $copy_pins [get_full_name $copy]]] 0
    }]])}]
    set latest [expr {max($latest_part, $top_high)}]

    puts [format "%s: %-7s driver to the first trunk buffer %6.1f ps" $script_name $title $driver]
    puts [format "%s: %-7s partition pins          %6.1f to %6.1f ps, without driver %6.1f to %6.1f ps" \
        $script_name $title [tcl::mathfunc::min {*}$entries] [tcl::mathfunc::max {*}$entries] \
        [expr {[tcl::mathfunc::min {*}$entries] - $driver}] [expr {[tcl::mathfunc::max {*}$entries] - $driver}]]
    puts [format "%s: %-7s inside a partition      mean %6.1f to %6.1f ps, latest %6.1f to %6.1f ps" \
        $script_name $title [tcl::mathfunc::min {*}$inside_means] [tcl::mathfunc::max {*}$inside_means] \
        [tcl::mathfunc::min {*}$inside_latest] [tcl::mathfunc::max {*}$inside_latest]]
    puts [format "%s: %-7s latest partition pin    %6.1f ps, without driver %6.1f ps" \
        $script_name $title $latest_part [expr {$latest_part - $driver}]]
    puts [format "%s: %-7s top registers           %6.1f to %6.1f ps, mean %6.1f ps, latest without driver %6.1f ps" \
        $script_name $title $top_low $top_high $top_mean [expr {$top_high - $driver}]]
    puts [format "%s: %-7s insertion %6.1f ps, skew %6.1f ps" $script_name $title $latest \
        [expr {$latest - $all_low}]]
    list $latest [expr {$latest - $all_low}]
}

# As signed off, then with the 5% derate taken out
lassign [shares derated] insertion skew
set_timing_derate -early 1.0
set_timing_derate -late  1.0
lassign [shares nominal] nominal_insertion
puts [format "%s: derate on the latest pin %.1f ps" $script_name [expr {$insertion - $nominal_insertion}]]
puts [format "%s: left to the caps %.1f ps of insertion (595), %.1f ps of skew (100)" $script_name \
    [expr {595.0 - $insertion}] [expr {100.0 - $skew}]]
