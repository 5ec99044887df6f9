# ==========================================================================
# clock_procs.tcl : clock leaves, arrivals and delay chains
# ==========================================================================
# Shared by the tree step (clock_post.tcl) and the routed ECO (eco.tcl).

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Leaf nets below a clock net, as a list of {input_iterm register_pins}:
# the input pin of the cell that drives the leaf net, and the register
# clock pins on it. Clock gates and buffers are followed; a net with both
# registers and further buffers counts as no leaf and is not padded. The
# tree builder's dummy loads drive nothing and count as no branch.
proc clock_leaves {root_net} {
    set leaves {}
    set queue [list [list NULL $root_net]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] driver_input net
        set queue [lrange $queue 1 end]
        set registers {}
        set branches 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            set gated [$inst findITerm GCLK]
            if {$gated ne "NULL"} {
                lappend queue [list $iterm [$gated getNet]]
                incr branches
            } elseif {[$master isSequential]} {
                lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            } else {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend queue [list $iterm [$output getNet]]
                        incr branches
                    }
                }
            }
        }
        if {[llength $registers] && !$branches && $driver_input ne "NULL"} {
            lappend leaves [list $driver_input $registers]
        }
    }
    return $leaves
}

# A chain of delay buffers between a net and some of its loads, placed at
# the given point.
proc delay_chain {name net loads count x y} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    # A load may be a kept clock repeater (clock_post.tcl), whose pins odb
    # will not disconnect while it is kept (ODB-0370).
    set kept {}
    foreach load $loads {
        if {[[$load getInst] isDoNotTouch]} {
            [$load getInst] setDoNotTouch 0
            lappend kept [$load getInst]
        }
        $load disconnect
    }
    for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${name}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set out [odb::dbNet_create $block ${name}_${index}_out]
        $out setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $out
        $inst setDoNotTouch 1
        set net $out
    }
    foreach load $loads {
        $load connect $net
    }
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
}
