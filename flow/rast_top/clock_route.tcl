# ==========================================================================
# clock_route.tcl : the trunk and H-tree routed before the channel's signals
# ==========================================================================
# Sourced by route_layers.tcl before the routing step's global route.
#
# The middle channel's signal nets fill nearly all its M6, and the global
# router gives a clock net no priority over them. Routed together with them,
# the H-tree root net took up to 171 um of M4, which has about 1.7 times
# M6's resistance per micron (run top-28, section 4).
#
# The first global route of the step is therefore followed by three
# incremental ones. The signal nets with an M6 route within 1.2 um of the
# clock lines (clock.tcl), between the trunk's first and last buffer, and
# the 15 trunk, H-tree and riser nets are taken off all their pins but one
# (a clock net keeps its driver), so that their routes go. The clock nets
# are then connected again and routed, and last the signal nets, around
# them. The router routes again only a net whose pins changed, so a net
# must lose and regain its pins to be routed again. The later incremental
# routes of the step (after the repair) and of the closure ECO are left as
# they are.

if {[llength [info commands ::global_route_all_nets]] == 0} {
    rename ::global_route ::global_route_all_nets
    proc ::global_route {args} {
        set incremental [expr {[lsearch -exact $args -start_incremental] >= 0 || \
                               [lsearch -exact $args -end_incremental] >= 0}]
        set status [catch {uplevel 1 [list ::global_route_all_nets {*}$args]} result options]
        if {$status} {
            return -options $options $result
        }
        if {$incremental || [info exists ::clock_routed_first]} {
            return $result
        }
        set ::clock_routed_first 1
        clock_route_first
        return $result
    }
}

# Takes a net off its pins but one: the driver of a clock net, else the
# port or the first pin. Returns what attach_pins needs to connect it again.
proc detach_pins {net keep_driver} {
    set detached {}
    set kept_pin {}
    if {$keep_driver} {
        set kept_pin [$net getFirstOutput]
    }
    set iterms [$net getITerms]
    if {$kept_pin eq {} || $kept_pin eq "NULL"} {
        set iterms [lrange $iterms [expr {[llength [$net getBTerms]] ? 0 : 1}] end]
    } else {
        set iterms [lsearch -all -inline -not -exact $iterms $kept_pin]
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set inst_kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $inst setDoNotTouch $inst_kept
        lappend detached [list $iterm $net]
    }
    $net setDoNotTouch $net_kept
    return $detached
}

proc attach_pins {detached} {
    foreach pair $detached {
        lassign $pair iterm net
        set inst [$iterm getInst]
        set inst_kept [$inst isDoNotTouch]
        set net_kept [$net isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm connect $net
        $inst setDoNotTouch $inst_kept
        $net setDoNotTouch $net_kept
    }
}

proc clock_route_first {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set clock_nets {}
    foreach net [$block getNets] {
        if {[regexp {^clk_(trunk|htree|riser)} [$net getName]]} {
            lappend clock_nets $net
        }
    }
    # the clock lines: the trunk's and H-tree's buffers on the middle channel
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[regexp {^clk_(trunk_[0-9]+|htree_.*)$} [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            if {[string match clk_htree_* [$inst getName]]} {
                lappend ys $y
            }
        }
    }
    if {[llength $clock_nets] == 0 || [llength $ys] == 0} {
        utl::error FLW 997 "clock_route: no trunk or H-tree in the database"
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set band [expr {round(1.2 * $dbu)}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] - $band}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + $band}]

    set blocking {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [lsearch -exact $clock_nets $net] >= 0} {
            continue
        }
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ne "M6"} {
                continue
            }
            set box [$guide getBox]
            if {[$box yMax] > $y0 && [$box yMin] < $y1 &&
                [$box xMax] > $x0 && [$box xMin] < $x1} {
                lappend blocking $net
                break
            }
        }
    }

    ::global_route_all_nets -start_incremental
    set signal_pins {}
    foreach net $blocking {
        lappend signal_pins {*}[detach_pins $net 0]
    }
    set clock_pins {}
    foreach net $clock_nets {
        lappend clock_pins {*}[detach_pins $net 1]
    }
    ::global_route_all_nets -end_incremental
    ::global_route_all_nets -start_incremental
    attach_pins $clock_pins
    ::global_route_all_nets -end_incremental
    ::global_route_all_nets -start_incremental
    attach_pins $signal_pins
    ::global_route_all_nets -end_incremental
    utl::info FLW 998 [format "clock_route: %d clock nets (%d pins) routed again before %d signal nets (%d pins) with M6 between y %.3f and %.3f um" \
        [llength $clock_nets] [llength $clock_pins] [llength $blocking] [llength $signal_pins] \
        [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}
