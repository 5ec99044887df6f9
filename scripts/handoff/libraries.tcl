# ==========================================================================
# libraries.tcl : kit Liberty files and input checks
# ==========================================================================

proc fail {message} {
    puts "$::script_name: FAIL: $message"
    exit 1
}

proc require_files {files} {
    foreach file $files {
        if {![file readable $file] || ![file size $file]} {
            fail "missing input $file"
        }
    }
}

# The kit's file of the earliest date is taken where it ships two, as the
# platform does.
proc kit_libraries {corner} {
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
            if {![llength $found]} {
                fail "no $group $vt $corner Liberty in $lib_dir"
            }
            lappend files [lindex $found 0]
        }
    }
    return $files
}
