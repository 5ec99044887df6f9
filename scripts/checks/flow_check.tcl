# ==========================================================================
# flow_check.tcl : constraints, macros and supplies of a placed level
# ==========================================================================
# PLACED_ODB=DB.odb SDC_FILES="SDC..." openroad -exit flow_check.tcl reads
# the committed SDC files of one mode in order and fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply.

set failures 0
proc verdict { name ok detail } {
  upvar #0 failures failures
  puts [format "  %-4s %-22s %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
  if { !$ok } {
    incr failures
  }
}

proc stop { message } {
  puts "flow_check: $message"
  puts "FLOW_CHECK FAIL"
  exit 1
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
if { ![info exists ::env(PLACED_ODB)] || ![info exists ::env(SDC_FILES)] || $::env(SDC_FILES) eq "" } {
  stop "PLACED_ODB and SDC_FILES must name the database and the SDC files"
}
set odb  $::env(PLACED_ODB)
set sdcs $::env(SDC_FILES)
foreach file [concat $odb $sdcs] {
  if { ![file isfile $file] } {
    stop "no file $file"
  }
}

if { [catch { source [file join [file dirname [info script]] ../../flow/common/read_libs.tcl] } message] } {
  stop $message
}
read_db $odb
set block [ord::get_db_block]
puts "flow_check: $odb"

# --------------------------------------------------------------------------
# Constraints: every query matches, every endpoint is timed
# --------------------------------------------------------------------------
# Each get_* of the SDC is wrapped so that an empty match is recorded.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::flow_check_$query
  proc ::$query { args } [format {
    set found [uplevel 1 [list ::flow_check_%1$s {*}$args]]
    if { [llength $found] == 0 } {
      lappend ::empty_queries "%1$s $args"
    }
    return $found
  } $query]
}
set read_error ""
foreach sdc $sdcs {
  if { [catch { read_sdc $sdc } message] } {
    append read_error "$sdc: $message "
  }
}
verdict sdc_read [expr { $read_error eq "" }] [expr { $read_error eq "" ? "[llength $sdcs] files read" : $read_error }]
verdict sdc_matches [expr { [llength $empty_queries] == 0 }] \
  "[llength $empty_queries] queries match nothing[expr { [llength $empty_queries] ? ": [lrange $empty_queries 0 4]" : "" }]"

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
set summary {}
foreach problem $problems {
  lappend summary [lindex $problem 0]
}
verdict constrained [expr { [llength $problems] == 0 }] \
  [expr { [llength $problems] ? [join $summary "; "] : "no unconstrained endpoint, unclocked register, missing delay or loop" }]

# --------------------------------------------------------------------------
# Macros: placed, inside the core, on the grid, apart
# --------------------------------------------------------------------------
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set core  [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  lappend macros $inst
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  } elseif { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
             || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "[$inst getName] leaves the core"
  } elseif { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend illegal "[$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if { $first eq $second } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict macros [expr { [llength $macros] > 0 && [llength $illegal] == 0 }] \
  "[llength $macros] macros[expr { [llength $illegal] ? ": [lrange $illegal 0 3]" : " placed, inside the core, on the grid, apart" }]"

# --------------------------------------------------------------------------
# Supplies: every supply pin on its net, every net on the grid
# --------------------------------------------------------------------------
set loose {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$term getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      lappend loose "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr { [llength $loose] == 0 }] \
  "[llength $loose] supply pins off their net[expr { [llength $loose] ? ": [lrange $loose 0 3]" : "" }]"

# Cells reach the rails only once legalized; before that the grid is
# checked with its fixed instances (SRAMs, taps) alone.
set site  [[lindex [$block getRows] 0] getSite]
set legal 1
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { ![[$inst getMaster] isBlock]
       && (([$box yMin] - [$core yMin]) % [$site getHeight] || ([$box xMin] - [$core xMin]) % [$site getWidth]) } {
    set legal 0
    break
  }
}
set scope [expr { $legal ? {} : {-floorplanning} }]
foreach net {VDD VSS} {
  set ok [expr { [$block findNet $net] ne "NULL" }]
  if { $ok } {
    set ok [expr { ![catch { check_power_grid -net $net {*}$scope } message] }]
  } else {
    set message "no net"
  }
  verdict supply_$net $ok [expr { !$ok ? $message : $legal ? "grid in one piece, every instance reached"
                                  : "grid in one piece with its fixed instances (not legalized yet)" }]
}

puts "FLOW_CHECK [expr { $failures ? "FAIL" : "PASS" }]"
exit [expr { $failures ? 1 : 0 }]
