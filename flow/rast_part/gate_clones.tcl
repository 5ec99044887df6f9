# ==========================================================================
# gate_clones.tcl : clock gates cloned into local groups
# ==========================================================================
# Synthesis leaves one clock gate per enable, with up to 271 flops spread
# over the partition behind it. The tree builder then needs two or three
# buffer levels under each gate and delays the shallow branches to match,
# which put the mean latency at 255 ps against the partition's 200 ps share
# (part-10). Each gate is cloned here so that every copy drives one compact
# group of flops, and the tree reaches the gates at the leaf level.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set group_size     16
set group_diameter [expr { 24 * $dbu }]
set ::small_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set ::large_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

proc pin_location { iterm } {
  set box [[$iterm getInst] getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Recursive bisection across the longer side until a group is small and
# compact enough.
proc split_group { sinks size diameter } {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= $size && $width + $height <= $diameter } {
    return [list $sinks]
  }
  set axis   [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index [list 1 $axis] $sinks]
  set half   [expr { [llength $sorted] / 2 }]
  concat [split_group [lrange $sorted 0 [expr { $half - 1 }]] $size $diameter] \
         [split_group [lrange $sorted $half end] $size $diameter]
}

proc place_at_centre { inst group } {
  set x 0
  set y 0
  foreach sink $group {
    lassign [lindex $sink 1] sx sy
    incr x $sx
    incr y $sy
  }
  set count [llength $group]
  $inst setLocation [expr { $x / $count }] [expr { $y / $count }]
  $inst setPlacementStatus PLACED
}

# An x4 gate drives 16 flop clock pins (about 10 fF) and the group's wire
# with a rise of about 50 ps at SS.
proc gate_master { sinks } {
  if { $sinks <= 8 } {
    return $::small_master
  }
  return $::large_master
}

# --------------------------------------------------------------------------
# Clone each gate by group
# --------------------------------------------------------------------------
set gates  {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if { $gated_net eq "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [list $iterm [pin_location $iterm]]
    }
  }
  if { ![llength $sinks] } {
    continue
  }
  set groups [split_group $sinks $group_size $group_diameter]
  place_at_centre $gate [lindex $groups 0]
  $gate swapMaster [gate_master [llength [lindex $groups 0]]]

  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block [gate_master [llength $group]] "gate_clone_$clones"]
    set net   [odb::dbNet_create $block "gate_clone_${clones}_net"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centre $clone $group
    incr clones
  }
}
utl::info FLW 955 "gate clones: [llength $gates] clock gates, $clones clones in groups of at most $group_size flops"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
source $::env(FLOW_COMMON)/supplies.tcl
