# ==========================================================================
# load_flat.tcl : both levels linked flat, one mode and corner
# ==========================================================================

proc fail {message} {
    puts "$::script_name: FAIL: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# OpenSTA goes on past a cell without a model, a SPEF node it cannot find
# or a query that matches nothing, with a warning only. Every read must
# therefore be silent, or the check fails.
proc read_clean {step script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result]
    set output [sta::redirect_string_end]
    if {$status} {
        fail "$step stopped: $result"
    }
    set warnings [lsearch -all -inline -regexp [split $output \n] {^(Warning|Error)}]
    if {[llength $warnings]} {
        puts [join [lrange $warnings 0 9] \n]
        fail "$step gave [llength $warnings] warnings"
    }
}

cd [file dirname [file dirname [file dirname [file normalize [info script]]]]]

# ==========================================================================
# Inputs
# ==========================================================================

set mode   [setting MODE func]
set corner [setting CORNER SS]
set top    [setting TOP rast_top]
set part   [setting PART rast_part]

set mode_sdc [dict create \
    func  {constraints/rast_top.sdc constraints/rast_top_scan.sdc} \
    shift {constraints/rast_top_shift.sdc constraints/rast_top_scan.sdc}]
if {![dict exists $mode_sdc $mode]} {
    fail "unknown mode $mode"
}
if {$corner ni {SS FF}} {
    fail "unknown corner $corner"
}

# The kit has one set of extraction rules, so one SPEF serves both corners.
set top_results  build/$top/results/asap7/$top/base
set part_results build/$part/results/asap7/$part/base
set top_netlist  [setting TOP_NETLIST  $top_results/6_final.v]
set part_netlist [setting PART_NETLIST $part_results/6_final.v]
set top_spef     [setting TOP_SPEF     $top_results/6_final.spef]
set part_spef    [setting PART_SPEF    $part_results/6_final.spef]
set sdc_files    [setting SDC_FILES    [dict get $mode_sdc $mode]]

foreach file [list $top_netlist $part_netlist $top_spef $part_spef {*}$sdc_files] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

# ==========================================================================
# Libraries of the corner
# ==========================================================================

# The kit's file of the earliest date is taken where it ships two, as the
# platform does. Its SIMPLE libraries put timing groups on output pins,
# which are ignored (message 1212).
suppress_msg 1212
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_files {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {![llength $files]} {
            fail "no $group $vt $corner Liberty in $lib_dir"
        }
        lappend lib_files [lindex $files 0]
    }
}
lappend lib_files $lib_dir/fakeregfile_128x64.lib
read_clean "Liberty" {
    foreach file $lib_files {
        read_liberty $file
    }
}

# ==========================================================================
# Netlists and parasitics
# ==========================================================================

read_clean "netlists" {
    read_verilog $top_netlist
    read_verilog $part_netlist
    link_design -no_black_boxes $top
}

set copies [get_cells -quiet * -filter "ref_name == $part"]
if {![llength $copies]} {
    fail "no instance of $part in $top"
}
puts "$script_name: $mode at $corner, $top with [llength $copies] copies of $part"

# A read of the top's SPEF replaces the network of a net that crosses into
# a partition, so the result would hang on the order of the reads. Those
# nets are read last, stitched whole from both files.
set boundary_spef build/own/flat/${top}_${mode}_${corner}_boundary.spef
file mkdir [file dirname $boundary_spef]
if {[catch {exec python3 scripts/sta/stitch_spef.py $top_spef $part_spef $boundary_spef \
        {*}[lmap copy $copies {get_full_name $copy}]} message]} {
    fail $message
}
puts $message

read_clean "parasitics" {
    read_spef $top_spef
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $part_spef
    }
    read_spef $boundary_spef
}

# ==========================================================================
# Constraints of the mode
# ==========================================================================

# The SDC measures port budgets from the built tree, and mode func holds
# scan_en low, as the sign-off configuration does.
set ::clock_tree_built 1
if {$mode eq "func"} {
    set ::env(SCAN_EN) 0
}
read_clean "constraints" {
    foreach file $sdc_files {
        read_sdc $file
    }
}
set_propagated_clock [all_clocks]

# An ICG with SE held at 1 passes no rising edge in OpenSTA, which would
# leave every register behind a clock gate untimed in shift. scan_en is
# therefore held at the scan flops' SE pins instead of the port. With SE
# free, a clock gate passes the clock as it does with SE at 1.
if {$mode eq "shift"} {
    set scan_flops [get_cells -quiet -hierarchical * -filter "ref_name =~ SDF*"]
    set scan_enables [get_pins -quiet -of_objects $scan_flops -filter "lib_pin_name == SE"]
    if {![llength $scan_enables]} {
        fail "no scan flop SE pin to hold in mode shift"
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
    puts "$script_name: scan_en held at [llength $scan_enables] scan flop SE pins"
}

# The SRAM has a typical view only, so its delays take 10% each way, as in
# the partition's constraints.
set srams [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $srams]} {
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late  1.10 -cell_delay $srams
}

# Both edges of a clock must reach every register, or its paths drop out
# unseen. OpenSTA crashes on an arrival before the first search, so one is
# run first.
worst_slack -max
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {abs($rise) > 1e20 || abs($fall) > 1e20} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] registers without a clock: [join [lrange $unclocked 0 4] {, }]"
}

# ==========================================================================
# Annotation
# ==========================================================================

# Every driver with loads needs parasitics. Outputs that drive nothing, as
# unused SRAM read data, have none to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set missing     {}
set unconnected 0
set list        ""
foreach line [split [string trimright $annotation \n] \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set list whole
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set list partial
    } elseif {$list eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set net [get_nets -quiet $name]
        }
        if {[llength $net] && $net ne "NULL" && [llength [sta::net_load_pins $net]]} {
            lappend missing $name
        } else {
            incr unconnected
        }
    } elseif {$list eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        lappend missing "$name (partly)"
    } elseif {$list eq "partial" && [regexp {^  \S+$} $line]} {
    } else {
        fail "cannot parse the annotation report line '$line'"
    }
}
if {$list ne "partial"} {
    fail "the annotation report has no count of partly annotated drivers"
}
puts "$script_name: [llength $missing] drivers without parasitics, $unconnected outputs that drive nothing"
if {[llength $missing]} {
    fail "drivers without parasitics: [join [lrange $missing 0 9] {, }][expr {[llength $missing] > 10 ? ", ..." : ""}]"
}
