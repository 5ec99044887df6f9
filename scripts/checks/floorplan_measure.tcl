# ==========================================================================
# floorplan_measure.tcl : partition utilization and channel widths
# ==========================================================================
# usage: openroad -no_init -no_splash -exit scripts/checks/floorplan_measure.tcl

proc fail {message} {
    puts "floorplan_measure: FAIL: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc um {value} {
    expr {double($value) / $::dbu}
}

cd [file dirname [file dirname [file dirname [file normalize [info script]]]]]

# ==========================================================================
# Databases of both levels
# ==========================================================================

set part     [setting PART rast_part]
set top      [setting TOP rast_top]
set part_odb [setting PART_ODB build/$part/results/asap7/$part/base/6_final.odb]
set top_odb  [setting TOP_ODB  build/$top/results/asap7/$top/base/6_final.odb]
foreach file [list $part_odb $top_odb] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

# Each level goes into a database of its own, so that both are read in one
# session.
set blocks {}
foreach {level file} [list $part $part_odb $top $top_odb] {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $file} message]} {
        fail "cannot read $file: $message"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [[$chip getBlock] getName] ne $level} {
        fail "$file holds no block $level"
    }
    dict set blocks $level [$chip getBlock]
}
set part_block [dict get $blocks $part]
set top_block  [dict get $blocks $top]
set dbu [$part_block getDbUnitsPerMicron]
if {[$top_block getDbUnitsPerMicron] != $dbu} {
    fail "the two databases have different database units"
}
puts "floorplan_measure: $part_odb"
puts "floorplan_measure: $top_odb"

set failures 0

# ==========================================================================
# Partition utilization
# ==========================================================================

# Cells, taps and SRAMs over the core, as the partition is sized; fill and
# antenna cells are left out.
set utilization_limit 53.0
set used 0.0
foreach inst [$part_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core        [$part_block getCoreArea]
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set passed      [expr {$utilization <= $utilization_limit}]
puts [format "  %-4s utilization  %.1f%% (%.0f of %.0f um2 in the core, limit %.0f%%)" \
    [expr {$passed ? "PASS" : "FAIL"}] $utilization $used $core_area $utilization_limit]
incr failures [expr {!$passed}]

# ==========================================================================
# Channels between the partitions
# ==========================================================================

set copies {}
foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq $part} {
        lappend copies $inst
    }
}
if {[llength $copies] != 8} {
    fail "$top holds [llength $copies] instances of $part, 8 expected"
}

# The copies must be the partition measured above.
set die [$part_block getDieArea]
set master [[lindex $copies 0] getMaster]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail [format "%s is %.2f x %.2f um in %s and %.2f x %.2f um as built" $part \
        [um [$master getWidth]] [um [$master getHeight]] $top [um [$die dx]] [um [$die dy]]]
}

# A channel lies between two copies that face each other with no copy in
# between: side by side in a row, or one above the other in a column.
set channel_limit 12.0
set facing   {}
set overlaps {}
foreach a $copies {
    set box_a [$a getBBox]
    foreach b $copies {
        if {$a eq $b} {
            continue
        }
        set box_b [$b getBBox]
        set x_overlap [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
        set y_overlap [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
        if {$x_overlap > 0 && $y_overlap > 0 && [string compare [$a getName] [$b getName]] < 0} {
            lappend overlaps "[$a getName] and [$b getName]"
        }
        if {$y_overlap > 0 && [$box_b xMin] >= [$box_a xMax]} {
            dict lappend facing [$a getName] [list east [expr {[$box_b xMin] - [$box_a xMax]}] [$b getName]]
        }
        if {$x_overlap > 0 && [$box_b yMin] >= [$box_a yMax]} {
            dict lappend facing [$a getName] [list north [expr {[$box_b yMin] - [$box_a yMax]}] [$b getName]]
        }
    }
}
if {[llength $overlaps]} {
    fail "copies overlap: [join $overlaps {, }]"
}

set channels   {}
set neighbours {}
foreach inst $copies {
    set name [$inst getName]
    if {![dict exists $facing $name]} {
        continue
    }
    foreach side {east north} {
        set nearest [lindex [lsort -integer -index 1 [lsearch -all -inline -index 0 [dict get $facing $name] $side]] 0]
        if {[llength $nearest]} {
            lassign $nearest side gap other
            lappend channels [list $name $other $side [um $gap]]
            dict set neighbours $name 1
            dict set neighbours $other 1
        }
    }
}
foreach inst $copies {
    if {![dict exists $neighbours [$inst getName]]} {
        fail "[$inst getName] faces no other copy of $part"
    }
}

set widest 0.0
foreach channel [lsort -real -decreasing -index 3 $channels] {
    lassign $channel from to side width
    set widest [expr {max($widest, $width)}]
    puts [format "       %-8s %-5s of %-8s %6.2f um" $to $side $from $width]
}
set passed [expr {$widest <= $channel_limit}]
puts [format "  %-4s channels     %d between %d copies, widest %.2f um (limit %.0f um)" \
    [expr {$passed ? "PASS" : "FAIL"}] [llength $channels] [llength $copies] $widest $channel_limit]
incr failures [expr {!$passed}]

if {$failures} {
    puts "floorplan_measure: FAIL"
    exit 1
}
puts "floorplan_measure: PASS"
