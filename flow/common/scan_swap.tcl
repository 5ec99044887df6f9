# ==========================================================================
# scan_swap.tcl : plain flops to SDF scan flops, by odb
# ==========================================================================
# scan_replace crashes on this kit, and SDFH has no pin Q, so each DFFHQN
# (DFFLQN) is rebuilt as the SDFH (SDFL) of the same drive and threshold.
# SE goes to the scan enable port. SI is looped to the flop's own QN until
# the chains are stitched, which keeps the placer free of scan wires.

set block     [ord::get_db_block]
set scan_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if { $scan_port eq "NULL" } {
  utl::error FLW 901 "scan_swap: no port $::env(SCAN_ENABLE_PORT)"
}
set scan_net [$scan_port getNet]

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master -> edge drive vt] } {
    if { [regexp {^DFF} $master] } {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if { $scan_master eq "NULL" } {
    utl::error FLW 902 "scan_swap: no scan twin for $master"
  }

  set name  [$inst getName]
  set nets  {}
  foreach term [$inst getITerms] {
    if { [$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND} } {
      lappend nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  set output [$scan_inst findITerm QN]
  if { [$output getNet] eq "NULL" } {
    $output connect [odb::dbNet_create $block ${name}_qn]
  }
  [$scan_inst findITerm SE] connect $scan_net
  [$scan_inst findITerm SI] connect [$output getNet]
  incr swapped
}

if { [llength $kept] } {
  utl::error FLW 903 "scan_swap: flops without a scan twin: [join $kept {, }]"
}
utl::info FLW 904 "scan_swap: $swapped flops swapped to scan flops"
