# ==========================================================================
# scan.tcl : scan flops and the scan-enable tree by strip
# ==========================================================================

source $::env(FLOW_COMMON)/scan_swap.tcl

# scan_en reaches every flop, clock gate and partition (about 4,400 pins) from
# the southwest corner. The resizer stops on a net that wide over the
# partitions (RSZ-2008), so the enable is split here into one branch a strip,
# each driven by its own buffer that the strip's region holds; the resizer
# then buffers each branch within its strip.

set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]

proc scan_home {name} {
    foreach pattern {u_axi/* u_load_slice*/* u_perf/* u_rst_north/*} {
        if {[string match $pattern $name]} {
            return north
        }
    }
    foreach pattern {u_link/* u_setup/* u_binner/* u_regs/* u_rst_corner/* u_rst_reg/*} {
        if {[string match $pattern $name]} {
            return west
        }
    }
    return middle
}

# Synthesis ties the clock gates' test enables low inside the units; they
# join the scan flops here.
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set test [$inst findITerm SE]
        $test disconnect
        $test connect $port_net
        incr gates
    }
}
utl::info FLW 940 "scan: $gates clock gates take scan_en"

# sinks by strip
set sinks [dict create west {} north {} middle {}]
foreach term [$port_net getITerms] {
    dict lappend sinks [scan_home [[$term getInst] getName]] $term
}

# root buffer at the pin, then one branch buffer a strip
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set trunk [odb::dbNet_create $block scan_en_trunk]
set root [odb::dbInst_create $block $buffer_master scan_en_root]
foreach term [$port_net getITerms] {
    $term disconnect
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $trunk

dict for {strip terms} $sinks {
    set branch [odb::dbNet_create $block scan_en_${strip}_branch]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_$strip]
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $branch
    foreach term $terms {
        $term connect $branch
    }
    utl::info FLW 941 "scan: branch $strip drives [llength $terms] pins"
}

# The port net is kept, so that port buffering leaves the root as the port's
# buffer. The trunk gets its repeaters and is kept once global placement
# has placed the port and the partitions (scan_trunk.tcl).
$port_net setDoNotTouch 1
