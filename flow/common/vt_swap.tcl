# ==========================================================================
# vt_swap.tcl : threshold swaps for setup, hold and slew
# ==========================================================================
# Sourced by a level's ECO on its routed database, with the extracted
# parasitics read for the scenes slow and fast and HOLD_SLACK_MARGIN set.

# --------------------------------------------------------------------------
# Threshold swaps
# --------------------------------------------------------------------------
# Every edit is a swap to a faster Vt of the same cell. The three Vt
# flavors share footprint and pins, so the routed wires stay as they are.
# Cells are not added, moved or resized, because rerouting a few changed
# nets made the detailed router rework the whole partition (439,226
# markers at 30% of its first pass). Swaps to SLVT stop at 24% of the
# level's logic cells (fill, tap and decap cells left out), under the
# 25% cap.
set faster {R L L SL}
set swapped 0
set logic_cells 0
set slvt_cells 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(L|R|SL)$} $master] } {
    continue
  }
  incr logic_cells
  if { [string match *_SL $master] } {
    incr slvt_cells
  }
}
set slvt_room [expr {int(0.24 * $logic_cells) - $slvt_cells}]
utl::info FLW 990 "vt_swap: $slvt_cells SLVT of $logic_cells logic cells, room for $slvt_room more"

proc slvt_count { master } {
  expr {[string match *_ASAP7_75t_SL $master] ? 1 : 0}
}

proc swap_cell { inst master } {
  set old [get_name [get_lib_cells -of_objects $inst]]
  incr ::slvt_room [expr {[slvt_count $old] - [slvt_count $master]}]
  # odb refuses a new master on a do-not-touch cell (ODB-0368); a kept
  # cell that may be swapped is released for the swap alone.
  set db_inst [sta::sta_to_db_inst $inst]
  set kept_cell [$db_inst isDoNotTouch]
  if { $kept_cell } {
    $db_inst setDoNotTouch 0
  }
  replace_cell $inst $master
  if { $kept_cell } {
    $db_inst setDoNotTouch 1
  }
}

# The dont-use flag of a Liberty cell was found clear in one corner's
# library, and eleven SLVT scan flops got in. The flow's list decides.
proc withdrawn { master } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $master] } {
      return 1
    }
  }
  return 0
}

# Kept cells (the top's clock, scan-trunk and gather buffers) stay as built.
proc kept { inst } {
  [sta::sta_to_db_inst $inst] isDoNotTouch
}

# Settings with their defaults, which the partition's ECO uses: endpoints
# under VT_SWAP_SETUP_FROM ps of setup slack are made faster up to
# VT_SWAP_SETUP_TARGET ps, and with VT_SWAP_KEPT_SLEW = 1 a kept cell that
# drives a net over the slew limit may take a faster Vt too (same
# footprint and pins, every wire kept).
proc vt_swap_setting { name default } {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc swap_faster { inst {allow_kept 0} } {
  if { [kept $inst] && !$allow_kept } {
    return 0
  }
  set master [get_name [get_lib_cells -of_objects $inst]]
  if { ![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt] || ![dict exists $::faster $vt] } {
    return 0
  }
  set target [get_lib_cells -quiet */$stem[dict get $::faster $vt]]
  if { ![llength $target] || [withdrawn [get_name [lindex $target 0]]] } {
    return 0
  }
  set name [get_name [lindex $target 0]]
  if { [slvt_count $name] && $::slvt_room <= 0 } {
    return 0
  }
  swap_cell $inst $name
  incr ::swapped
  return 1
}

proc swap_back { inst master } {
  swap_cell $inst $master
  incr ::swapped -1
}

# An endpoint is a register pin or, at the top, an output port
proc endpoint_object { name } {
  set pins [get_pins -quiet $name]
  if { [llength $pins] } {
    return $pins
  }
  get_ports $name
}

# Cell of a pin, or nothing for a port
proc cell_name { pin } {
  set cell [get_cells -quiet -of_objects $pin]
  expr {[llength $cell] ? [get_full_name $cell] : ""}
}

# Worst slack of the paths found, or a large value where none is
# constrained. A partition's outputs give a path for each group.
proc path_slack { paths } {
  set worst 1e9
  foreach path $paths {
    set slack [get_property $path slack]
    if { [string is double -strict $slack] } {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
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
  path_slack [find_timing_paths -path_delay min -scenes fast -through $pin]
}

proc setup_at { endpoint } {
  path_slack [find_timing_paths -path_delay max -scenes slow -to [endpoint_object $endpoint]]
}

# --------------------------------------------------------------------------
# Setup: faster cells off the hold-critical branch
# --------------------------------------------------------------------------
# The cells of a failing path are made faster in order of the hold slack
# through them, so that a branch shared with a hold-critical path goes
# last, until the endpoint has 10 ps of setup slack. A swap that leaves
# less than the hold margin through its cell is taken back.
set hold_margin  $::env(HOLD_SLACK_MARGIN)
set setup_target [vt_swap_setting VT_SWAP_SETUP_TARGET 10]
set setup_from   [vt_swap_setting VT_SWAP_SETUP_FROM 0]

# A swap updates the timing and frees the path objects found before it, so
# the failing endpoints are taken by name and each path is found afresh.
set endpoints {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_from \
                -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}

foreach endpoint $endpoints {
  if { [setup_at $endpoint] >= $setup_target } {
    continue
  }
  set path [find_timing_paths -path_delay max -scenes slow -to [endpoint_object $endpoint]]
  set pins [data_pins $path]

  set launch [cell_name [lindex $pins 0]]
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
# Short paths that miss hold at the fast corner by a few ps take a slower
# Vt on their cells, the one with the most setup slack through it first,
# until the endpoint has the hold margin. A swap that leaves less than the
# setup target through its cell is taken back.
set slower {SL L L R}

proc swap_slower { inst } {
  if { [kept $inst] } {
    return 0
  }
  set master [get_name [get_lib_cells -of_objects $inst]]
  if { ![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt] || ![dict exists $::slower $vt] } {
    return 0
  }
  set target [get_lib_cells -quiet */$stem[dict get $::slower $vt]]
  if { ![llength $target] || [withdrawn [get_name [lindex $target 0]]] } {
    return 0
  }
  swap_cell $inst [get_name [lindex $target 0]]
  incr ::swapped
  return 1
}

proc setup_through { inst } {
  set pin [get_pins -of_objects $inst -filter "direction == output"]
  path_slack [find_timing_paths -path_delay max -scenes slow -through $pin]
}

proc hold_at { endpoint } {
  path_slack [find_timing_paths -path_delay min -scenes fast -to [endpoint_object $endpoint]]
}

set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 0 \
                -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}

foreach endpoint $endpoints {
  set path [find_timing_paths -path_delay min -scenes fast -to [endpoint_object $endpoint]]
  set pins [data_pins $path]

  set launch [cell_name [lindex $pins 0]]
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
# The resizer at global route reads slew at the driver, and the routed
# wires of wide nets can carry the far pins over the Liberty limit. Each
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

set nets {}
foreach pin [slew_violators] {
  set object [get_pins -quiet $pin]
  if { [llength $object] } {
    lappend nets [get_full_name [get_nets -of_objects $object]]
  }
}

# Partitions and ports drive some nets at the top, and are left out.
foreach name [lsort -unique $nets] {
  set net    [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    continue
  }
  set inst   [get_cells -of_objects $driver]
  set master [get_name [get_lib_cells -of_objects $inst]]
  if { ![string match *_ASAP7_75t_* $master] } {
    continue
  }
  while { [llength [slew_violators -net $net]] } {
    if { ![swap_faster $inst [vt_swap_setting VT_SWAP_KEPT_SLEW 0]] } {
      break
    }
  }
  puts "eco: [get_full_name $inst] $master -> [get_name [get_lib_cells -of_objects $inst]],\
    [llength [slew_violators -net $net]] pins of $name over the limit"
}

puts "eco: $swapped cells swapped"
