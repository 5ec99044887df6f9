# ==========================================================================
# clock_stages.tcl : clock path stages to earliest and latest sink
# ==========================================================================
# openroad -exit clock_stages.tcl, with STAGES_LIBS (Liberty files of one
# corner), STAGES_DB, STAGES_SPEF and STAGES_SDC (files, space separated).

foreach library $::env(STAGES_LIBS) {
  read_liberty $library
}
read_db $::env(STAGES_DB)
read_spef $::env(STAGES_SPEF)
set ::clock_tree_built 1
foreach file $::env(STAGES_SDC) {
  source $file
}
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Earliest, latest and mean sink
# --------------------------------------------------------------------------
set earliest {}
set latest   {}
set total    0.0
set count    0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
    set earliest [list $pin $arrival]
  }
  if {$latest eq "" || $arrival > [lindex $latest 1]} {
    set latest [list $pin $arrival]
  }
  set total [expr {$total + $arrival}]
  incr count
}
if {!$count} {
  error "clock_stages: no register clock pin has an arrival"
}
puts [format "sinks %d, mean %.1f ps, earliest %.1f ps, latest %.1f ps" \
  $count [expr {$total / $count}] [lindex $earliest 1] [lindex $latest 1]]

# --------------------------------------------------------------------------
# Stages from the clock port to one sink
# --------------------------------------------------------------------------
# Each row is one driving cell: its output arrival, the wire delay to the
# next stage's input and the cell delay from its own input.
proc stages { sink } {
  set rows {}
  set pin $sink
  while {1} {
    set net    [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    set at_pin [get_property $pin arrival_max_rise]
    if {$driver eq ""} {
      lappend rows [format "  %-44s %-26s %4s %8s %8s %8.1f" port [get_full_name $pin] $fanout - - $at_pin]
      break
    }
    set cell   [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set clock_input [lindex $inputs 0]
    foreach input $inputs {
      if {[get_property $input is_clock]} {
        set clock_input $input
      }
    }
    set at_out [get_property $driver arrival_max_rise]
    set at_in  [get_property $clock_input arrival_max_rise]
    lappend rows [format "  %-44s %-26s %4d %8.1f %8.1f %8.1f" [get_full_name $cell] \
      [get_property $cell ref_name] $fanout [expr {$at_pin - $at_out}] [expr {$at_out - $at_in}] $at_pin]
    set pin $clock_input
  }
  puts [format "  %-44s %-26s %4s %8s %8s %8s" cell master fo wire cell arrival]
  foreach row [lreverse $rows] {
    puts $row
  }
}

foreach sink [list $earliest $latest] {
  puts "\nto [get_full_name [lindex $sink 0]]"
  stages [lindex $sink 0]
}
