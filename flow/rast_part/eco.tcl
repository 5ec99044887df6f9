# ==========================================================================
# eco.tcl : threshold swaps for setup, hold and slew, routed partition
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Port budgets count from the tree's mean arrival, as after the tree step.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Extracted parasitics
# --------------------------------------------------------------------------
# The final report's SPEF of the source database is read for each corner.
# Read once for both, the fast corner's hold came out a few ps off
# sign-off's. Extracting here instead rewrote the database's wires, and
# eight of them went missing from the GDS (lvs, gds/wires).
set spef $::env(RESULTS_DIR)/../base/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

proc report_state { title } {
  puts "\n==== $title"
  report_checks -path_delay max -scenes slow -format end -group_path_count 5
  report_checks -path_delay min -scenes fast -format end -group_path_count 5
  report_check_types -max_slew -violators -scenes {slow fast}
}

report_state "before"

# --------------------------------------------------------------------------
# Threshold swaps
# --------------------------------------------------------------------------
# Every edit is a swap to a faster Vt of the same cell. The three Vt
# flavors share footprint and pins, so the routed wires stay as they are.
# Cells are not added, moved or resized, because rerouting a few changed
# nets made the detailed router rework the whole block (439,226 markers at
# 30% of its first pass).
set faster {R L L SL}
set swapped 0

proc swap_faster { inst } {
  set master [get_name [get_lib_cells -of_objects $inst]]
  if { ![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt] || ![dict exists $::faster $vt] } {
    return 0
  }
  set target [get_lib_cells -quiet */$stem[dict get $::faster $vt]]
  if { ![llength $target] || [get_property [lindex $target 0] dont_use] } {
    return 0
  }
  replace_cell $inst [get_name [lindex $target 0]]
  incr ::swapped
  return 1
}

proc swap_back { inst master } {
  replace_cell $inst $master
  incr ::swapped -1
}

# Pins of a path from its startpoint to its endpoint, clock tree left out
proc data_pins { path } {
  set start [get_full_name [get_property $path startpoint]]
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_full_name $pin] eq $start } {
      set pins {}
    }
    lappend pins $pin
  }
  return $pins
}

proc hold_through { inst } {
  set pin [get_pins -of_objects $inst -filter "direction == output"]
  get_property [find_timing_paths -path_delay min -scenes fast -through $pin] slack
}

proc setup_at { endpoint } {
  get_property [find_timing_paths -path_delay max -scenes slow -to [get_pins $endpoint]] slack
}

# --------------------------------------------------------------------------
# Setup: faster cells off the hold-critical branch
# --------------------------------------------------------------------------
# Hold repair at global route put delay cells after gates where short
# write-data branches meet the long load_busy branch. The cells of a
# failing path are made faster in order of the hold slack through them,
# so the long branch goes first, until the endpoint has 10 ps of setup
# slack. A swap that leaves less than the hold margin through its cell is
# taken back.
set hold_margin  $::env(HOLD_SLACK_MARGIN)
set setup_target 10

# A swap updates the timing and frees the path objects found before it, so
# the failing endpoints are taken by name and each path is found afresh.
set endpoints {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
                -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}

foreach endpoint $endpoints {
  if { [setup_at $endpoint] >= $setup_target } {
    continue
  }
  set path [find_timing_paths -path_delay max -scenes slow -to [get_pins $endpoint]]
  set pins [data_pins $path]

  set launch [get_full_name [get_cells -of_objects [lindex $pins 0]]]
  set cells {}
  foreach pin [lrange $pins 1 end-1] {
    set inst [get_cells -of_objects $pin]
    if { [get_property $pin direction] eq "output" && [get_full_name $inst] ne $launch } {
      lappend cells [list [hold_through $inst] [get_full_name $inst]]
    }
  }

  foreach cell [lsort -real -decreasing -index 0 $cells] {
    set inst [get_cells [lindex $cell 1]]
    while { [setup_at $endpoint] < $setup_target } {
      set master [get_name [get_lib_cells -of_objects $inst]]
      if { ![swap_faster $inst] } {
        break
      }
      if { [hold_through $inst] < $hold_margin } {
        swap_back $inst $master
        break
      }
      puts "eco: [get_full_name $inst] $master -> [get_name [get_lib_cells -of_objects $inst]]"
    }
  }
  puts "eco: setup at $endpoint [format %.1f [setup_at $endpoint]] ps"
}

# --------------------------------------------------------------------------
# Hold: slower cells off the setup-critical paths
# --------------------------------------------------------------------------
# A few short paths miss hold at the fast corner by a few ps. Their cells
# take a slower Vt, the one with the most setup slack through it first,
# until the endpoint has the hold margin. A swap that leaves less than the
# setup target through its cell is taken back.
set slower {SL L L R}

proc swap_slower { inst } {
  set master [get_name [get_lib_cells -of_objects $inst]]
  if { ![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt] || ![dict exists $::slower $vt] } {
    return 0
  }
  set target [get_lib_cells -quiet */$stem[dict get $::slower $vt]]
  if { ![llength $target] || [get_property [lindex $target 0] dont_use] } {
    return 0
  }
  replace_cell $inst [get_name [lindex $target 0]]
  incr ::swapped
  return 1
}

proc setup_through { inst } {
  set pin [get_pins -of_objects $inst -filter "direction == output"]
  get_property [find_timing_paths -path_delay max -scenes slow -through $pin] slack
}

proc hold_at { endpoint } {
  get_property [find_timing_paths -path_delay min -scenes fast -to [get_pins $endpoint]] slack
}

set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 0 \
                -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}

foreach endpoint $endpoints {
  set path [find_timing_paths -path_delay min -scenes fast -to [get_pins $endpoint]]
  set pins [data_pins $path]

  set launch [get_full_name [get_cells -of_objects [lindex $pins 0]]]
  set cells {}
  foreach pin [lrange $pins 1 end-1] {
    set inst [get_cells -of_objects $pin]
    if { [get_property $pin direction] eq "output" && [get_full_name $inst] ne $launch } {
      lappend cells [list [setup_through $inst] [get_full_name $inst]]
    }
  }

  foreach cell [lsort -real -decreasing -index 0 $cells] {
    set inst [get_cells [lindex $cell 1]]
    while { [hold_at $endpoint] < $hold_margin } {
      set master [get_name [get_lib_cells -of_objects $inst]]
      if { ![swap_slower $inst] } {
        break
      }
      if { [setup_through $inst] < $setup_target } {
        swap_back $inst $master
        break
      }
      puts "eco: [get_full_name $inst] $master -> [get_name [get_lib_cells -of_objects $inst]]"
    }
  }
  puts "eco: hold at $endpoint [format %.1f [hold_at $endpoint]] ps"
}

# --------------------------------------------------------------------------
# Slew: faster drivers
# --------------------------------------------------------------------------
# The resizer at global route read slew at the driver, and the routed
# wires of a few wide nets carry the far pins over the Liberty limit. Each
# such driver gets its fastest Vt. A larger buffer would need new routing.
proc slew_violators { args } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes {slow fast} {*}$args
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set drivers {}
foreach pin [slew_violators] {
  set net [get_nets -of_objects [get_pins $pin]]
  lappend drivers [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
}

foreach name [lsort -unique $drivers] {
  set inst   [get_cells $name]
  set net    [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  set master [get_name [get_lib_cells -of_objects $inst]]
  while { [llength [slew_violators -net $net]] } {
    if { ![swap_faster $inst] } {
      break
    }
  }
  puts "eco: $name $master -> [get_name [get_lib_cells -of_objects $inst]],\
    [llength [slew_violators -net $net]] pins of [get_full_name $net] over the limit"
}

puts "eco: $swapped cells swapped"
report_state "after"

# --------------------------------------------------------------------------
# Write
# --------------------------------------------------------------------------
source $::env(FLOW_PART)/sram_vias.tcl
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
