# ==========================================================================
# layout_png.tcl : layout picture of a placed database
# ==========================================================================
# LAYOUT_ODB=DB.odb LAYOUT_PNG=OUT.png LAYOUT_GROUPS="GROUP..." openroad
# -exit layout_png.tcl. Flops and clock gates are coloured by the first
# GROUP that their name starts with, SRAMs are grey and pins black.
# LAYOUT_COLOURS names a file of "INSTANCE COLOUR" lines, which colour any
# cell by number instead; LAYOUT_LEGEND is passed to layout_png.py.
# LAYOUT_WINDOW="X0 Y0 X1 Y1" (um) draws only that part of the die, with
# each box cut at its edges.
foreach name {LAYOUT_ODB LAYOUT_PNG} {
  if { ![info exists ::env($name)] } {
    error "layout_png: $name is not set"
  }
}
set odb    $::env(LAYOUT_ODB)
set png    $::env(LAYOUT_PNG)
set groups [expr { [info exists ::env(LAYOUT_GROUPS)] ? $::env(LAYOUT_GROUPS) : {} }]
set colours [dict create]
if { [info exists ::env(LAYOUT_COLOURS)] } {
  set handle [open $::env(LAYOUT_COLOURS)]
  foreach line [split [read -nonewline $handle] \n] {
    set at [string last " " $line]
    dict set colours [string range $line 0 [expr { $at - 1 }]] [string range $line [expr { $at + 1 }] end]
  }
  close $handle
}
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set boxes [file rootname $png].boxes

set out [open $boxes w]
set die [$block getDieArea]
set window [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if { [info exists ::env(LAYOUT_WINDOW)] } {
  set window [lmap value $::env(LAYOUT_WINDOW) { expr { round($value * $dbu) } }]
}
lassign $window window_x0 window_y0 window_x1 window_y1
puts $out "die $window_x0 $window_y0 $window_x1 $window_y1 0"

# a box cut at the window's edges, or nothing outside it
proc clip { box } {
  lassign $box x0 y0 x1 y1
  set x0 [expr { max($x0, $::window_x0) }]
  set y0 [expr { max($y0, $::window_y0) }]
  set x1 [expr { min($x1, $::window_x1) }]
  set y1 [expr { min($y1, $::window_y1) }]
  if { $x0 >= $x1 || $y0 >= $y1 } {
    return {}
  }
  return "$x0 $y0 $x1 $y1"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set kind   cell
  set colour 0
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master getType] eq "CORE_WELLTAP" } {
    set kind tap
  } elseif { [dict exists $colours [set name [string map {\\ ""} [$inst getName]]]] } {
    set kind   flop
    set colour [dict get $colours $name]
  } elseif { [regexp {^(SDF|DFF|ICG)} [$master getName]] } {
    set kind flop
    set name [string map {\\ ""} [$inst getName]]
    for { set i 0 } { $i < [llength $groups] } { incr i } {
      if { [string first [lindex $groups $i] $name] == 0 } {
        set colour [expr { $i + 1 }]
        break
      }
    }
  }
  set cut [clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  if { $cut ne "" } {
    puts $out "$kind $cut $colour"
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set cut [clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      if { $cut ne "" } {
        puts $out "pin $cut 0"
      }
    }
  }
}
close $out
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] layout_png.py] $boxes $png
file delete $boxes
