# ==========================================================================
# read_libs.tcl : slow and fast ASAP7 Liberty, as the flow reads them
# ==========================================================================
# The kit's file of the earliest date is taken where it ships two, as the
# platform does. Fails on a missing file, so a check cannot run without it.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner pvt} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_*.lib*]]
      if { ![llength $files] } {
        error "read_libs: no $group $vt $pvt Liberty in $lib_dir"
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}
