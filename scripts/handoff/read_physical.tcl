# ==========================================================================
# read_physical.tcl : partition abstract and timing models read back
# ==========================================================================
set script_name read_physical
source [file join [file dirname [info script]] libraries.tcl]

set view_dir $::env(VIEW_DIR)
set tech_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set lef      $view_dir/rast_part.lef
set corners  {slow typ fast}
require_files [list $tech_lef $lef {*}[lmap corner $corners {file join $view_dir rast_part_$corner.lib}]]

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------
read_lef -tech $tech_lef
read_lef -library $lef
set master [[ord::get_db] findMaster rast_part]
if {$master eq "NULL"} {
    fail "$lef has no macro rast_part"
}

# The partition routes on M1 to M6, so its abstract must block each of them
# and hold nothing above M6.
set blocked {}
foreach obstruction [$master getObstructions] {
    set level [[$obstruction getTechLayer] getRoutingLevel]
    if {$level > 6} {
        fail "obstruction on [[$obstruction getTechLayer] getName], above M6"
    }
    if {$level > 0} {
        dict set blocked $level 1
    }
}
foreach level {1 2 3 4 5 6} {
    if {![dict exists $blocked $level]} {
        fail "no obstruction on M$level"
    }
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getRoutingLevel] > 6} {
                fail "pin [$mterm getName] on [[$shape getTechLayer] getName], above M6"
            }
        }
    }
    lappend lef_pins [$mterm getName]
}
set lef_pins [lsort $lef_pins]
puts "$script_name: rast_part [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
      [llength $lef_pins] pins, obstructions on M1 to M6"

# --------------------------------------------------------------------------
# Timing models
# --------------------------------------------------------------------------
# Every model must carry the abstract's pins, bit for bit.
foreach corner $corners {
    read_liberty $view_dir/rast_part_$corner.lib
    set cell [get_lib_cells -quiet rast_part_$corner/rast_part]
    if {![llength $cell]} {
        fail "rast_part_$corner.lib has no cell rast_part in library rast_part_$corner"
    }
    set lib_pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set bits [$port member_iterator]
            while {[$bits has_next]} {
                lappend lib_pins [get_name [$bits next]]
            }
            $bits finish
        } else {
            lappend lib_pins [get_name $port]
        }
    }
    $ports finish
    set lib_pins [lsort $lib_pins]
    if {$lib_pins ne $lef_pins} {
        set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
        set only_lib [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
        fail "rast_part_$corner.lib and rast_part.lef differ in pins:\
              LEF only [lrange $only_lef 0 4], Liberty only [lrange $only_lib 0 4]"
    }
    puts "$script_name: rast_part_$corner.lib [llength $lib_pins] pins"
}

puts "$script_name: abstract and models read"
