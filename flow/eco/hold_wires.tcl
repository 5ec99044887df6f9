# ==========================================================================
# hold_wires.tcl : routed nets held as fixed wires for an incremental route
# ==========================================================================
# The detailed router moves the wires of nets beside the ones that it
# routes, even where their type is FIXED or the nets are do-not-touch. A
# special net's wires it leaves as they are. hold::hold makes each given
# net special, with a special wire for each segment, via and patch of its
# own wire, and sets its own wire aside; hold::release takes the special
# wires away and gives each net its own wire back, unchanged.
#
# A held net loses its global-route guides, which no later step reads.
#
# The segments and vias come from OpenDB's wire path iterator, which leaves
# patches out; these come from a DEF of the same database, read by
# def_patches.py.

namespace eval hold {
  variable held {}
}

# nets: the nets to hold; patch_file: the output of def_patches.py.
# Returns the numbers of nets, boxes and patches held.
proc hold::hold {nets patch_file} {
  variable held
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]

  set patches [dict create]
  set handle [open $patch_file]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 6} {
      close $handle
      utl::error FLW 830 "hold_wires: cannot read '$line' in $patch_file"
    }
    # DEF and OpenDB escape bus brackets differently: both without escapes
    dict lappend patches [string map {\\ {}} [lindex $line 0]] [lrange $line 1 5]
  }
  close $handle

  set itr   [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set boxes 0
  set patch_count 0
  set names {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
      }
    }
    set name [string map {\\ {}} [$net getName]]
    if {[dict exists $patches $name]} {
      foreach patch [dict get $patches $name] {
        lassign $patch layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
          utl::error FLW 831 "hold_wires: no layer $layer_name for a patch of $name"
        }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        incr patch_count
      }
      dict unset patches $name
    }
    # the router reads a special net's guides as a route to make
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  # a patch left over must be of a net that is not held
  set names [dict create]
  foreach net [$block getNets] {
    dict set names [string map {\\ {}} [$net getName]] 1
  }
  dict for {name items} $patches {
    if {![dict exists $names $name]} {
      utl::error FLW 832 "hold_wires: patches of $name, which the database lacks"
    }
  }
  return [list [llength $held] $boxes $patch_count]
}

# Every held net gets its own wire back.
proc hold::release {} {
  variable held
  foreach item $held {
    lassign $item net wire
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 833 "hold_wires: held net [$net getName] was given a wire"
    }
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
  set count [llength $held]
  set held {}
  return $count
}
