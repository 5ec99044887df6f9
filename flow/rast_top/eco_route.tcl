# ==========================================================================
# eco_route.tcl : routing of the nets that the routed ECO changed
# ==========================================================================
# Runs in an OpenROAD session of its own after eco.tcl, which writes its
# placed database (5_4_eco.odb), with the changed nets globally routed and
# without wires, and their names (5_4_eco_nets.txt). On top-17 the router, run in
# the ECO's own session, stopped on a pin without access point (DRT-1231)
# at a net that was not touched, and its second attempt there left 21
# signal nets open; the same nets, routed in a new session from the same
# placement, routed with no marker in 43:53 and the database passed the
# whole sign-off (runs/top-17, sections 6 and 7).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

set block [ord::get_db_block]

set handle [open $::env(RESULTS_DIR)/5_4_eco_nets.txt]
set touched_nets [read $handle]
close $handle
set nets {}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name in 5_4_eco.odb"
  }
  lappend nets $net
}
utl::info FLW 970 "eco_route: [llength $nets] nets to route again"

# --------------------------------------------------------------------------
# Global routes of the changed nets
# --------------------------------------------------------------------------
# eco.tcl destroyed their wires and, where it added cells, routed them
# globally; their guides are in the database. A changed net without a
# guide would be left open by the detailed router, so it stops the step.
if {[llength $nets]} {
  set unrouted {}
  set wired {}
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      lappend wired [$net getName]
    }
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $wired]} {
    error "eco_route: [llength $wired] changed nets still have wires: [lrange $wired 0 9]"
  }
  if {[llength $unrouted]} {
    error "eco_route: [llength $unrouted] changed nets without a global route: [lrange $unrouted 0 9]"
  }
  remove_fillers
}

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
# The router can stop ten minutes in on a pin without access point
# (DRT-1231) on a net that was not touched, next to a new cell
# (u_perf/first_accept_q[11]/SE in top-12). That net loses its wires too
# and the router runs again, at most four times.
if {[llength $nets]} {
  for {set attempt 1} {1} {incr attempt} {
    set router_log ""
    # only this attempt's part of the stage log is read on a failure
    set log_offsets [dict create]
    foreach log_file [glob -nocomplain $::env(LOG_DIR)/5_5_eco_route*.log] {
      dict set log_offsets $log_file [file size $log_file]
    }
    set failed [catch {
      # tee takes the command as a list and substitutes nothing in it
      tee -variable router_log [list detailed_route \
        -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/eco_maze.log \
        -droute_end_iter 64 -verbose 1]
    } message]
    if {!$failed} {
      break
    }
    # The stage's own log is read as well, in case the capture lost the
    # router's lines when it stopped.
    foreach log_file [glob -nocomplain $::env(LOG_DIR)/5_5_eco_route*.log] {
      set handle [open $log_file]
      if {[dict exists $log_offsets $log_file]} {
        seek $handle [dict get $log_offsets $log_file]
      }
      append router_log "\n" [read $handle]
      close $handle
    }
    # The router can also stop at the end, when it stores the access
    # points (DRT-0300, preferred access point not found). On top-17 that
    # came after 'Complete detail routing' on the second attempt, which
    # followed a DRT-1231 on u_axi/w_data1_q[71] SE, and sign-off's
    # routing check then found 21 signal nets open; so it is an error like
    # any other.
    set pins {}
    foreach line [split "$router_log\n$message" "\n"] {
      if {[string match *DRT-1231* $line]} {
        foreach word [regexp -all -inline {\S+/\S+} $line] {
          # odb keeps the escapes of bus brackets in instance names
          lappend pins [string trimright $word ".,"] [string trimright [string map {\\ {}} $word] ".,"]
        }
      }
    }
    set retry_nets {}
    foreach pin [lsort -unique $pins] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend retry_nets [$iterm getNet]
      }
    }
    if {$attempt >= 4 || ![llength $retry_nets]} {
      error "eco_route: detailed route failed on attempt $attempt: $message"
    }
    foreach net [lsort -unique $retry_nets] {
      utl::warn FLW 984 "eco_route: a pin of [$net getName] has no access point; the net is routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# --------------------------------------------------------------------------
# Fill and supplies
# --------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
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

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
