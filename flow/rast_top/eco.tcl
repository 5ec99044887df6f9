# ==========================================================================
# eco.tcl : routed top, clock balance, swaps and repairs
# ==========================================================================
# Threshold swaps keep every wire. Slew and hold buffers are placed and
# globally routed here, and the nets that they change and those that the
# flow's router left with a marker lose their wires; eco_route.tcl routes
# them in a session of its own, with every other wire kept. This step
# writes 5_4_eco.odb and the names of those nets, 5_4_eco_nets.txt.

source $::env(SCRIPTS_DIR)/load.tcl
# ECO_SOURCE names the variant whose final database the ECO starts from
# (base, the flow's; eco_repair, the first pass's, for the second pass
# of threshold swaps alone), ECO_SOURCE_DRC its router's marker report.
load_design ../$::env(ECO_SOURCE)/6_final.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Port budgets count from the tree's mean arrival, as after the tree step.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# The final report's SPEF is read once for each corner, as in the
# partition's ECO. The nets that the ECO changes lose their parasitics and
# are timed with wire-load models from then on (EST-0027); a placement
# estimate under the SPEF is refused by the estimator once cells are
# inserted (EST-0104, inconsistent parasitics state).
set spef $::env(RESULTS_DIR)/../$::env(ECO_SOURCE)/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

proc report_state { title } {
  puts "\n==== $title"
  report_checks -path_delay max -scenes slow -format end -group_path_count 5
  report_checks -path_delay min -scenes fast -format end -group_path_count 5
  report_check_types -max_slew -violators -scenes {slow fast}
  report_tns
}

report_state "before"
source $::env(TOP_FLOW_DIR)/clock_vt_balance.tcl
report_state "after the clock balance"
source $::env(FLOW_COMMON)/vt_swap.tcl
report_state "after threshold swaps"

# --------------------------------------------------------------------------
# Drift of the input budgets' reference register
# --------------------------------------------------------------------------
# The SDC budgets the inputs from the register nearest the clock's mean
# arrival (at_mean_arrival), chosen when it was read, here on the flow's
# database. The clock balance above moves the arrivals, and a later reading
# of the SDC (the final report, sign-off, flat timing) chooses the register
# nearest the new mean. Where that one comes earlier at FF, every hold path
# from an input of that clock has less slack there than here, by the
# difference; it is added to those paths' margin. On top-17 the ECO left
# m_axi_bresp[0] to u_axi/port_b_resp_q[0] without a delay cell at a margin
# of 25 ps, where the ECO's own timing of the routed result read +6.2 ps,
# flat timing +2.9 ps in mode func and -1.7 ps in mode shift at FF.
set reference_drift [dict create]
foreach clock {clk reg_clk} {
  set old ""
  foreach key [array names ::clock_arrival::chosen "$clock,*"] {
    set old $::clock_arrival::chosen($key)
  }
  set new [lindex [at_mean_arrival $clock] end]
  set drift 0.0
  if {$old ne "" && $new ne ""} {
    set drift [expr {[get_property $old arrival_min_rise] - [get_property $new arrival_min_rise]}]
    utl::info FLW 979 [format "eco: %s inputs budgeted from %s (%.1f ps at FF); read again, from %s (%.1f ps)" \
      $clock [get_full_name $old] [get_property $old arrival_min_rise] \
      [get_full_name $new] [get_property $new arrival_min_rise]]
  } else {
    utl::warn FLW 978 "eco: no reference register of $clock's input budgets to compare"
  }
  dict set reference_drift $clock [expr {max(0.0, $drift)}]
}

# --------------------------------------------------------------------------
# Slew and hold repair
# --------------------------------------------------------------------------
# Long nets that routing left over the slew limit (counter strobes from the
# partitions to u_perf on top-13) get buffers, and hold left after the
# swaps gets delay cells. Cells as they stand are recorded first, so that
# only new ones move and only their nets are routed again.
set start_state [dict create]
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set partition_master [[ord::get_db] findMaster rast_part]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# Register clock pins over the clock slew limit of 60 ps at TT, taken as
# 75 ps at SS: on top-13 u_rst_reg sat at the corner, 104 um from its leaf
# buffer, with 97.0 ps at TT.
set clock_slew_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max_rise] > 75.0} {
    lappend clock_slew_pins [get_full_name $pin]
  }
}

# Register clock pins more than 100 ps before their clock's mean at SS,
# which the threshold balance cannot delay enough: on top-13
# u_regs/wready_q came 107.1 ps before reg_clk's mean (port skew limit
# 100 ps). The limit was 60 ps up to top-15, where 24 pins of u_regs lay
# 60 to 90 ps early here while sign-off's port skew passed; the delay
# buffers are timed with wire-load models once inserted, so only pins
# beyond the port skew limit itself get them.
set early_pins {}
foreach clock {clk reg_clk} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_full_name [get_property $pin clocks]] eq $clock} {
      lappend pins $pin
    }
  }
  set mean [mean_arrival $pins]
  foreach pin $pins {
    set lead [expr {$mean - [get_property $pin arrival_max_rise]}]
    if {$lead > 100.0} {
      lappend early_pins [list [get_full_name $pin] [expr {min(4, int(ceil(($lead - 30.0) / 25.0)))}]]
    }
  }
}

set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_pins [sta::max_slew_violation_count]
set touched_nets {}
set grt_incremental 0
if {$::env(ECO_REPAIR) && ($hold_worst < max($::env(ECO_HOLD_MARGIN), $::env(ECO_PORT_HOLD_MARGIN) + [tcl::mathfunc::max 0.0 {*}[dict values $reference_drift]]) || $slew_pins > 0
                           || [llength $clock_slew_pins] || [llength $early_pins])} {
  remove_fillers

  # a clock buffer beside each such pin
  set index 0
  foreach name $clock_slew_pins {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL"} {
      utl::warn FLW 988 "eco: no instance pin $name in the database, not buffered"
      continue
    }
    set box [[$iterm getInst] getBBox]
    insert_buffer -load_pins [get_pins $name] -buffer_cell BUFx12f_ASAP7_75t_L \
      -location [list [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}] [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]] \
      -buffer_name clk_slew_buffer_$index -net_name clk_slew_net_$index
    # the tool appends a number to the names given
    [$iterm getNet] setSigType CLOCK
    incr index
  }
  utl::info FLW 986 "eco: $index clock buffers beside register clock pins over 75 ps at SS"

  # delay buffers, about 25 ps each at SS, in front of the early ones
  set delays 0
  foreach early $early_pins {
    lassign $early name count
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL"} {
      utl::warn FLW 988 "eco: no instance pin $name in the database, not delayed"
      continue
    }
    set box [[$iterm getInst] getBBox]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -load_pins [get_pins $name] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}] [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]] \
        -buffer_name clk_early_buffer_$delays -net_name clk_early_net_$delays
      [$iterm getNet] setSigType CLOCK
      incr delays
    }
    utl::info FLW 987 [format "eco: %s %.1f ps, %d delay buffers" $name [get_property [get_pins $name] arrival_max_rise] $count]
  }

  # The partitions are CORE masters while the global router runs, as in
  # the flow's routing step (route_layers.tcl), with the same closed
  # regions.
  source $::env(TOP_FLOW_DIR)/route_regions.tcl
  $partition_master setType CORE
  global_route -start_incremental -allow_congestion
  set grt_incremental 1
  $partition_master setType BLOCK
  # Nets over the slew limit get repeaters along their routes, as after
  # global route (long_nets.tcl) but every 90 um, since a routed net may
  # have taken M2: on top-15, 12 gather rises ran 136 um on M2 to their
  # join (387 ps), where a stronger driver alone left 338 ps.
  tee -quiet -variable slew_report [list report_check_types -max_slew -violators -scenes {slow fast}]
  set slew_nets {}
  foreach line [split $slew_report "\n"] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin] == 1} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net ne "NULL"} {
        lappend slew_nets [$net getName]
      }
    }
  }
  # Every gather rise from a kept gather driver is offered too: the routed
  # ECO routes the whole top again, and the router can take any of them
  # along M2 in the north strip. On top-16 gather_rise_798_out (133.9 um
  # of M2, 357.9 ps at SS) and on top-18 gather_rise_800_out (its load
  # 135 um from the driver, 366.5 ps) broke the slew limit, each after
  # another routing; long_net_repeaters leaves a net whose straight runs
  # and turns are all under 90 um as it is.
  foreach inst [$block getInsts] {
    if {![string match gather_rise_* [$inst getName]] || ![$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend slew_nets [[$iterm getNet] getName]
      }
    }
  }
  source $::env(TOP_FLOW_DIR)/long_nets.tcl
  if {[llength $slew_nets]} {
    long_net_repeaters eco_long 90.0 90.0 [lsort -unique $slew_nets]
  }

  # The delay cells are for hold alone: repair_design took an HB1xp67 as
  # a wire buffer on top-14 (319 ps, 840 ps of slew into u_perf).
  set_dont_use [get_lib_cells */HB*]
  repair_design -verbose
  unset_dont_use [get_lib_cells */HB*]
  # Hold: delay cells in front of each endpoint under the margin that has
  # setup slack to spare at SS. The resizer's own hold repair is not used
  # here: on top-15 it changed nets that then had only wire-load models,
  # and took the worst hold slack from -6.0 to -9.5 ps.
  #
  # Inputs are budgeted from the register nearest the clock's mean arrival
  # (at_mean_arrival), and that register is not the same one in the top's
  # own timing and in flat timing: on top-15 the flat reference came
  # 10.6 ps earlier at FF, so m_axi_wready into u_axi/w_rptr_q read -3.6 ps
  # of hold here and -14.2 ps flat. Hold paths from the inputs therefore
  # get ECO_PORT_HOLD_MARGIN, the others ECO_HOLD_MARGIN.
  set hold_delays 0
  set margin [expr {max($::env(ECO_HOLD_MARGIN), $::env(ECO_PORT_HOLD_MARGIN) + [tcl::mathfunc::max 0.0 {*}[dict values $reference_drift]])}]
  for {set round 0} {$round < 3} {incr round} {
    # The paths are read out before any other timing query, which may
    # free them. Paths from the inputs are read in a query of their own:
    # in one query at the input margin, the worst 2,000 endpoints a group
    # were register paths, and on the first build of top-18 the inputs'
    # paths of u_axi (m_axi_bresp to port_b_resp_q, flat shift hold
    # -1.7 ps on top-17) were left out.
    set found {}
    foreach query [list [list -slack_max $::env(ECO_HOLD_MARGIN)] \
                        [list -from [all_inputs] -slack_max $margin]] {
      set paths [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 {*}$query]
      if {[llength $paths] >= 10000} {
        error "eco: [llength $paths] hold paths under the margin, more than one query reads"
      }
      foreach path $paths {
        set endpoint [get_property $path endpoint]
        set path_pins {}
        foreach point [get_property $path points] {
          lappend path_pins [get_full_name [get_property $point pin]]
        }
        set start_clock [get_property $path startpoint_clock]
        lappend found [list [get_full_name $endpoint] [get_property $endpoint is_port] \
                            [get_property [get_property $path startpoint] is_port] [get_property $path slack] \
                            $path_pins [expr {$start_clock eq "" ? "" : [get_full_name $start_clock]}]]
      }
    }
    set endpoints {}
    foreach item $found {
      lassign $item name to_output from_input slack path_pins start_clock
      if {$to_output} {
        continue
      }
      set needed $::env(ECO_HOLD_MARGIN)
      if {$from_input} {
        set needed [expr {$::env(ECO_PORT_HOLD_MARGIN) +
                          ([dict exists $reference_drift $start_clock] ? [dict get $reference_drift $start_clock] : 0.0)}]
      }
      if {$slack >= $needed} {
        continue
      }
      # an HB1xp67 adds about 12 ps at FF and 20 to 25 ps at SS (its
      # tables for 0.5 to 1 fF), so it goes on the latest input pin of the
      # hold path, counted back from the endpoint, that has 30 ps of setup
      # slack at SS. On top-16, u_axi/order_wptr_q[0] had 14.6 ps at its
      # D pin, from m_axi_awready through u_axi/_4957_/C, while its hold
      # path came through u_axi/_4957_/B with 100.9 ps (sign-off's SS
      # parasitics).
      set chosen ""
      # the first point is the startpoint (a register's clock pin)
      foreach pin_name [lreverse [lrange $path_pins 1 end]] {
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[$iterm getInst] isDoNotTouch]
            || [[$iterm getInst] getMaster] eq $partition_master} {
          continue
        }
        if {[get_property $pin slack_max] >= 30.0} {
          set chosen $pin
          break
        }
      }
      if {$chosen eq ""} {
        utl::warn FLW 994 [format "eco: %s, hold %.1f ps, no pin of its hold path has 30 ps of setup slack" \
          $name $slack]
        continue
      }
      utl::info FLW 996 [format "eco: %s, hold %.1f ps (margin %.1f), delay cell at %s (setup slack %.1f ps)" \
        $name $slack $needed [get_full_name $chosen] [get_property $chosen slack_max]]
      lappend endpoints $chosen
    }
    if {![llength $endpoints]} {
      break
    }
    # By name: a pin handle holds the pin's address, which differs from
    # session to session, so sorting handles gave the delay cells another
    # order, other names and another routing on each build (top-21).
    set by_name [dict create]
    foreach endpoint $endpoints {
      dict set by_name [get_full_name $endpoint] $endpoint
    }
    foreach name [lsort [dict keys $by_name]] {
      set endpoint [dict get $by_name $name]
      set iterm [sta::sta_to_db_pin $endpoint]
      set box [[$iterm getInst] getBBox]
      insert_buffer -load_pins $endpoint -buffer_cell HB1xp67_ASAP7_75t_L \
        -location [list [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}] [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]] \
        -buffer_name hold_delay_$hold_delays -net_name hold_delay_net_$hold_delays
      incr hold_delays
    }
  }
  utl::info FLW 995 "eco: $hold_delays delay cells on hold paths, margins $::env(ECO_HOLD_MARGIN) ps and $::env(ECO_PORT_HOLD_MARGIN) ps from the inputs"

  # A net with a router marker that runs from a long-net repeater
  # (long_nets.tcl) to one load across a partition gets its repeater moved
  # below or above that load, so that the net rises straight on M7 and its
  # turn lies on the repeater's input side, in the channel. On top-16,
  # u_perf/grt_long_net_1610724 ran up over u_part1 at x 220.5 um and then
  # 35 um west to its load at the partition's top edge; the router left a
  # short on M6 inside u_part1 there, and routed it so again in the first
  # routed repair (variant eco_a).
  set handle [open $::env(REPORTS_DIR)/../$::env(ECO_SOURCE)/$::env(ECO_SOURCE_DRC)]
  set marker_nets [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
  close $handle
  foreach item $marker_nets {
    set net [$block findNet [string range $item 4 end]]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 2} {
      continue
    }
    set driver ""
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set load [$iterm getInst]
      }
    }
    if {$driver eq "" || $load eq "" || ![string match *grt_long_* [$driver getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    set load_x [lindex [$load getLocation] 0]
    $driver setLocation $load_x $y
    $driver setPlacementStatus PLACED
    utl::info FLW 981 [format "eco: %s moved from x %.2f to %.2f um, under its load %s on marker net %s" \
      [$driver getName] [expr {double($x) / [$block getDbUnitsPerMicron]}] \
      [expr {double($load_x) / [$block getDbUnitsPerMicron]}] [$load getName] [$net getName]]
  }

  # Cells that kept their footprint and place stay where they are; resized,
  # moved and new ones are legalised around them.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_state $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lrange [dict get $start_state $name] 1 end] eq [$inst getLocation]
        && [regsub {_(L|R|SL)$} [lindex [dict get $start_state $name] 0] {}] eq
           [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_state $name] && [lrange [dict get $start_state $name] 1 end] eq
        [$inst getLocation] && [lindex [dict get $start_state $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    # a threshold swap keeps the footprint and every wire
    if {[dict exists $start_state $name] && [lrange [dict get $start_state $name] 1 end] eq [$inst getLocation]
        && [regsub {_(L|R|SL)$} [lindex [dict get $start_state $name] 0] {}] eq
           [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched_nets [$net getName]
      }
    }
  }
}

# --------------------------------------------------------------------------
# Nets left with a marker by the flow's router
# --------------------------------------------------------------------------
# top-12's route ended with u_perf/net9652 shorted on M6 to VSS over
# u_part1; such nets are routed again.
if {$::env(ECO_REPAIR)} {
  set handle [open $::env(REPORTS_DIR)/../$::env(ECO_SOURCE)/$::env(ECO_SOURCE_DRC)]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    if {$name ni {VDD VSS}} {
      lappend touched_nets $name
    }
  }
  close $handle
}

set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_state [$inst getName]]} {
    incr added
  }
}
utl::info FLW 982 "eco: hold $hold_worst ps and $slew_pins slew pins after the swaps, $added cells added, [llength $touched_nets] nets to route again"

# --------------------------------------------------------------------------
# Supplies of kept cells
# --------------------------------------------------------------------------
# global_connect skips a do-not-touch cell.
set kept_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept_cells $inst
  }
}
global_connect
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}

# --------------------------------------------------------------------------
# Global route of the changed nets
# --------------------------------------------------------------------------
# Their detailed route runs in a session of its own (eco_route.tcl), from
# the database and the list of nets written here: on top-17 the router,
# run in this session, stopped on DRT-1231 at a net that was not touched,
# and its second attempt here left 21 signal nets open, while the same
# nets routed clean in a new session (runs/top-17, section 6).
if {$grt_incremental} {
  $partition_master setType CORE
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  $partition_master setType BLOCK
}
if {[llength $touched_nets]} {
  estimate_parasitics -placement
  report_state "after, placement estimates for the changed nets"
}

# --------------------------------------------------------------------------
# Write
# --------------------------------------------------------------------------
# The nets as a Tcl list, so that escaped bus brackets survive.
set handle [open $::env(RESULTS_DIR)/5_4_eco_nets.txt w]
puts $handle $touched_nets
close $handle
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
