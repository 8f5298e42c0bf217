# Wires held through a detailed routing run
# The detailed router moves the wires of any net that it reads as routed, FIXED or not, and at the end it removes
# every wire in the block that is not FIXED. A net to be kept as it is therefore held for the run: its wire is
# detached from it, and its shapes become special wires (STRIPE, whose ends the router reads as drawn), which the
# router keeps as obstacles. Its guides are taken off too, since the router rejects the guides of a special net as
# unconnected (DRT-0218). The router reads the block once a session, so the nets are held before its first command.

# wire shapes
# The path iterator leaves out the patches (RECT), so they are read from the wire's own data, as offsets from the
# point before them.
set ::path_iterator [odb::dbWirePathItr]
set ::wire_path [odb::dbWirePath]
set ::path_shape [odb::dbWirePathShape]
set ::decoder [odb::dbWireDecoder]

proc wire_shapes {wire} {
  set shapes {}
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::wire_path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $::path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  $::decoder begin $wire
  while {[set opcode [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$::decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$::decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$::decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
      lappend shapes [list [$::decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
        [expr {$y + $y2}]]
    }
  }
  return $shapes
}

proc hold_wires {nets} {
  set held {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      utl::error FLW 977 "net [$net getName] has no regular wire to hold"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      odb::dbSBox_create $swire {*}$shape STRIPE
    }
    set guides [take_guides $net]
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  return $held
}

proc release_wires {held} {
  foreach entry $held {
    lassign $entry net wire guides
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    give_guides $net $guides
  }
}

# a net's route guides, taken off it and given back
proc take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  return $guides
}

proc give_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
    set created [odb::dbGuide_create $net $layer $via_layer [odb::Rect rect $x1 $y1 $x2 $y2] $congested]
    $created setIsJumper $jumper
    $created setIsConnectedToTerm $term
  }
}

