# ==========================================================================
# boundary_paths.tcl : worst flat paths through the partition pins
# ==========================================================================
# usage: MODE=func|shift CORNER=SS|FF [COUNT=10] sta -no_init -exit scripts/sta/boundary_paths.tcl
# Inputs are read as in flat_timing.tcl. Setup is reported at SS, hold at
# both corners.

set script_name boundary_paths
source [file join [file dirname [info script]] load_flat.tcl]

set count [setting COUNT 10]
set sides [dict get {SS {max min} FF {min}} $corner]

# ==========================================================================
# Slack at every partition pin
# ==========================================================================

# A hierarchical pin has no timing vertex, so the slack of the paths
# through it is read on the leaf pins of its net: the partition's own loads
# for an input, the top's loads for an output. Nets between two partitions
# are counted at the input of the receiving one.
proc leaf_pins {net direction} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
            lappend pins $pin
        }
    }
    return $pins
}

foreach side $sides {
    worst_slack -$side
}
set rows {}
foreach copy [get_cells * -filter "ref_name == $part"] {
    set copy_name [get_full_name $copy]
    foreach hier [get_pins -of_objects $copy] {
        set port [string range [get_full_name $hier] [string length $copy_name/] end]
        set direction [get_property $hier direction]
        if {$port eq "clk" || $direction ni {input output}} {
            continue
        }
        if {$direction eq "input"} {
            set loads [leaf_pins [get_nets -quiet $copy_name/$port] input]
        } else {
            set loads [leaf_pins [get_nets -quiet -of_objects $hier] input]
        }
        foreach side $sides {
            set worst ""
            foreach load $loads {
                set slack [get_property $load slack_$side]
                if {$slack ne "" && abs($slack) < 1e20 && ($worst eq "" || $slack < [lindex $worst 0])} {
                    set worst [list $slack $load]
                }
            }
            if {$worst ne ""} {
                lassign $worst slack load
                lappend rows [list $side $direction $slack [get_full_name $hier] [get_full_name $load] \
                    [get_property [get_cells -of_objects $load] ref_name] [get_property $load slew_$side]]
            }
        }
    }
}
if {![llength $rows]} {
    fail "no timed path through a pin of $part"
}

# ==========================================================================
# Report
# ==========================================================================

set titles {max setup min hold}
foreach side $sides {
    foreach direction {input output} {
        set group [lsearch -all -inline -index 1 -exact [lsearch -all -inline -index 0 -exact $rows $side] $direction]
        set group [lrange [lsort -real -index 2 $group] 0 [expr {$count - 1}]]
        puts ""
        puts [format "%s: %s %s %s, %s pins, %d worst" $script_name $mode $corner \
            [dict get $titles $side] $direction [llength $group]]
        puts [format "%-26s %9s %9s  %-40s %s" pin slack slew "leaf pin" cell]
        foreach row $group {
            lassign $row - - slack pin load cell slew
            puts [format "%-26s %9.1f %9.1f  %-40s %s" $pin $slack $slew $load $cell]
        }
    }
}

foreach side $sides {
    foreach direction {input output} {
        set group [lsearch -all -inline -index 1 -exact [lsearch -all -inline -index 0 -exact $rows $side] $direction]
        set row [lindex [lsort -real -index 2 $group] 0]
        if {$row eq ""} {
            continue
        }
        puts ""
        puts "$script_name: worst [dict get $titles $side] path through [lindex $row 3]"
        report_checks -path_delay $side -through [get_pins [lindex $row 3]] \
            -fields {slew cap input_pins fanout} -digits 1
    }
}
