# ==========================================================================
# outline.tcl : die, strips, channels and partition origins
# ==========================================================================

namespace eval outline {
    variable margin      1.08
    variable west_strip  18.0
    variable north_strip 24.0
    variable mid_channel 12.0
    variable col_channel 6.0
    variable channel_cap 12.0

    # Partition origins sit on whole M5 tracks (0.048) and whole sites (0.054),
    # so that the copies' pins lie on the top's tracks; rows are 0.27 tall.
    variable x_grid 0.432
    variable y_grid 0.27
}

proc outline::near {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc outline::below {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Returns a dict of die, core, the strips and channels as boxes {x0 y0 x1 y1},
# and the partition origins as p0 .. p7 {x y orientation}, for a partition of
# width by height um. Partition p is tile column p mod 4 and tile row p / 4:
# partitions 0 to 3 form the north row (mirrored), 4 to 7 the south row.
proc outline::layout {width height} {
    variable margin
    variable west_strip
    variable north_strip
    variable mid_channel
    variable col_channel
    variable channel_cap
    variable x_grid
    variable y_grid

    set core_x0 $margin
    set core_y0 $margin

    # columns
    set columns {}
    set x [near [expr {$core_x0 + $west_strip}] $x_grid]
    for {set c 0} {$c < 4} {incr c} {
        lappend columns $x
        set x [near [expr {$x + $width + $col_channel}] $x_grid]
    }
    set core_x1 [expr {[lindex $columns 3] + $width}]

    # rows: the south row is flush with the core edge
    set south_y $core_y0
    set gap [below $mid_channel $y_grid]
    set north_y [expr {$south_y + $height + $gap}]
    set core_y1 [expr {$north_y + $height + [near $north_strip $y_grid]}]

    foreach c {0 1 2 3} {
        set column_x [lindex $columns $c]
        dict set result p$c [list $column_x $north_y MX]
        dict set result p[expr {$c + 4}] [list $column_x $south_y R0]
    }

    # gaps between columns, checked against the cap
    set column_gaps {}
    for {set c 1} {$c < 4} {incr c} {
        set left_x1 [expr {[lindex $columns [expr {$c - 1}]] + $width}]
        set gap_width [expr {[lindex $columns $c] - $left_x1}]
        if {$gap_width > $channel_cap} {
            error "outline: channel $c is $gap_width um, over the $channel_cap um cap"
        }
        lappend column_gaps [list $left_x1 $core_y0 [lindex $columns $c] [expr {$north_y + $height}]]
    }

    dict set result die  [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]]
    dict set result core [list $core_x0 $core_y0 $core_x1 $core_y1]
    dict set result west  [list $core_x0 $core_y0 [lindex $columns 0] $core_y1]
    dict set result north [list [lindex $columns 0] [expr {$north_y + $height}] $core_x1 $core_y1]
    dict set result middle [list [lindex $columns 0] [expr {$south_y + $height}] $core_x1 $north_y]
    dict set result columns $column_gaps
    return $result
}

# Reads the partition size from its LEF.
proc outline::partition_size {lef} {
    set handle [open $lef]
    set text [read $handle]
    close $handle
    if {![regexp {MACRO\s+rast_part\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        error "outline: no SIZE of rast_part in $lef"
    }
    return [list $width $height]
}

proc outline::box {values} {
    return [join [lmap value $values {format %.3f $value}] " "]
}

# From the shell: tclsh outline.tcl die|core PARTITION_LEF
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
    lassign $argv item lef
    set result [outline::layout {*}[outline::partition_size $lef]]
    puts [outline::box [dict get $result $item]]
}
