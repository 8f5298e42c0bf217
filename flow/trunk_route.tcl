# The clock trunks are routed first and alone, so that the router keeps them to their Metal4 and Metal5 guides. For
# the routing of every other net they are then held as special nets, since the router moves regular wires (FIXED
# ones too) while it mends its violations. The file serves the hooks before and after detailed routing: the first
# call routes and holds the trunks, the second gives them back as regular nets with their own wires.
source [file join [file dirname [info script]] antenna_hold.tcl]
set block [ord::get_db_block]
if {[info exists ::trunk_nets]} {
  foreach name $::trunk_nets {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 983 "clock trunk net $name lost its wires while it was held"
    }
  }
  utl::info FLW 984 "[llength $::trunk_nets] clock trunk nets released"
  unset ::trunk_nets
  return
}

source $::env(GRADE_TCL)
set ::trunk_nets [grade_clock_trunks]

# every other net gives up its guides for the first pass
set trunks {}
foreach name $::trunk_nets {
  dict set trunks $name 1
}
set ::trunk_held_guides {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trunks [$net getName]]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {[llength $guides]} {
    lappend ::trunk_held_guides $net $guides
    $net clearGuides
  }
}
utl::info FLW 980 "routing [llength $::trunk_nets] clock trunk nets first, [expr {[llength $::trunk_held_guides] / 2}] nets wait"

# Left to itself the router joins nearby pins of a trunk on Metal2 and Metal3 even with no other net in the way, so
# the first pass has only Metal4 and Metal5 for wires and reaches the pins by via stacks.
set_routing_layers -signal Metal4-Metal5
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_trunk_drc.rpt -verbose 1 -or_seed $::env(OR_SEED)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set unrouted {}
foreach name $::trunk_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  utl::error FLW 981 "[llength $unrouted] clock trunk nets have no route after the first pass, e.g. [lindex $unrouted 0]"
}

# guides back
foreach {net guides} $::trunk_held_guides {
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper connected
    set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $connected
  }
}
set ::trunk_held_guides {}

# special copy of each trunk wire: a rectangle for each segment, extended by half its width at both ends, and the
# vias as they stand
proc hold_trunk {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set layer NULL
  set width 0
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last {}
        if {$opcode != $::odb::dbWireDecoder_PATH} {
          set last [dict get $points [$decoder getJunctionValue]]
        }
      } \
      $::odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        if {[$rule getLayer] eq $layer} {
          set width [$rule getWidth]
        }
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $::odb::dbWireDecoder_POINT} {
          set point [$decoder getPoint]
        } else {
          set point [lrange [$decoder getPoint_ext] 0 1]
        }
        dict set points [$decoder getJunctionId] $point
        if {[llength $last] && $last ne $point} {
          lassign $last x0 y0
          lassign $point x1 y1
          set half [expr {$width / 2}]
          odb::dbSBox_create $swire $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] NONE
        }
        set last $point
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        if {$opcode == $::odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        odb::dbSBox_create $swire $via {*}$last NONE
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        dict set points [$decoder getJunctionId] $last
      } \
      $::odb::dbWireDecoder_RECT {
        # a pin-access patch, whose offsets the Tcl wrapper cannot read; it stays in the regular wire
      }
  }
}

foreach name $::trunk_nets {
  set net [$block findNet $name]
  hold_trunk $net
  $net setSpecial

  # the global router's check ahead of routing stops on a special net with guides
  $net clearGuides
}
utl::info FLW 982 "[llength $::trunk_nets] clock trunk nets routed and held"
