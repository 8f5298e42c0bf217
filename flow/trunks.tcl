# Clock trunk nets: the nets that carry the grade's trunk rule, their faults as the own trunk check counts them, and
# the Metal2 and Metal3 keep-out under which the router routes them alone. Sourced by the trunk pass of the global
# routing step (flow/trunk_route.tcl) and by the ECO. Needs flow/held_wires.tcl for wire_shapes.

proc trunk_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "grade_trunk"} {
      lappend nets $net
    }
  }
  return $nets
}

proc trunk_pin_boxes {net} {
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  return $boxes
}

# clock trunk nets with wires off Metal4 and Metal5 further than one gcell from their pins
proc trunk_faults {block} {
  set xs [[$block getGCellGrid] getGridX]
  set reach [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set faults {}
  foreach net [trunk_nets $block] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set pins [trunk_pin_boxes $net]
    foreach shape [wire_shapes [$net getWire]] {
      if {[llength $shape] == 3} {
        lassign $shape via x y
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        lassign [list $x $y $x $y] x0 y0 x1 y1
      } else {
        lassign $shape layer x0 y0 x1 y1
        set layers [list [$layer getName]]
      }
      if {![llength [lsearch -all -inline -not -regexp $layers {^Metal[45]$}]]} {
        continue
      }
      set close 0
      foreach pin $pins {
        if {$x0 >= [$pin xMin] - $reach && $y0 >= [$pin yMin] - $reach && $x1 <= [$pin xMax] + $reach &&
            $y1 <= [$pin yMax] + $reach} {
          set close 1
          break
        }
      }
      if {!$close} {
        lappend faults $net
        break
      }
    }
  }
  return $faults
}

# Keep-out for a pass that routes only trunk nets. Left to itself the router joins nearby pins of a trunk on Metal3
# tracks and jogs on Metal2, even with no other net in the way and with Metal4 as its lowest routing layer, which it
# reads as a restriction to preferred directions rather than a bar (151 of 1,186 trunk nets in run trunk-4). Metal2
# and Metal3 are therefore blocked everywhere except in a zone around each pin of the nets routed, which holds the via
# stacks to Metal4. The zone is the pin's box widened by `zone` database units, its edges in y on the Metal3 track
# pitch. The obstructions are returned for removal after the pass; no other net routes while they stand.
proc trunk_keepout {nets zone} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
  set grid [$block findTrackGrid [$tech findLayer Metal3]]
  if {$grid eq "NULL" || ![$grid getNumGridPatternsY]} {
    utl::error FLW 917 "no horizontal Metal3 tracks to align the trunk keep-out with"
  }
  lassign [$grid getGridPatternY 0] - - step
  set zones {}
  set events {}
  foreach net $nets {
    foreach box [trunk_pin_boxes $net] {
      set y0 [expr {max($die_y0, ([$box yMin] - $zone) / $step * $step)}]
      set y1 [expr {min($die_y1, -((-([$box yMax] + $zone)) / $step) * $step)}]
      set index [llength $zones]
      lappend zones [list [expr {[$box xMin] - $zone}] [expr {[$box xMax] + $zone}]]
      dict lappend events $y0 [list 1 $index]
      dict lappend events $y1 [list 0 $index]
    }
  }
  if {![llength $zones]} {
    utl::error FLW 918 "no trunk pin to keep Metal2 and Metal3 open around"
  }
  # sweep in y: each band between two zone edges is blocked outside the zones that span it, and equal neighbouring
  # bands are merged
  set ys [lsort -integer -unique [concat $die_y0 $die_y1 [dict keys $events]]]
  set active {}
  set bands {}
  set last_gaps ""
  set last_y ""
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    if {[dict exists $events $y0]} {
      foreach event [dict get $events $y0] {
        lassign $event add index
        if {$add} {
          dict set active $index 1
        } else {
          dict unset active $index
        }
      }
    }
    set spans [lsort -integer -index 0 [lmap index [dict keys $active] {lindex $zones $index}]]
    set gaps {}
    set x $die_x0
    foreach span $spans {
      lassign $span a b
      if {$a > $x} {
        lappend gaps [list $x $a]
      }
      set x [expr {max($x, $b)}]
    }
    if {$x < $die_x1} {
      lappend gaps [list $x $die_x1]
    }
    if {$gaps eq $last_gaps && $last_y == $y0} {
      lset bands end 2 $y1
    } else {
      lappend bands [list $gaps $y0 $y1]
    }
    set last_gaps $gaps
    set last_y $y1
  }
  set obstructions {}
  foreach name {Metal2 Metal3} {
    set layer [$tech findLayer $name]
    foreach band $bands {
      lassign $band gaps y0 y1
      foreach gap $gaps {
        lassign $gap x0 x1
        lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  return $obstructions
}

# With the keep-out alone, the trunks' via stacks took the Metal2 above pins of neighbouring cells, and two shorts
# between a held trunk and a neighbour's net never cleared in detailed routing (run trunk-4). The pass therefore also
# keeps Metal2 off every Metal1 pin of another net that lies in a trunk pin's zone, widened by `guard`. Returns the
# obstructions.
proc trunk_pin_guard {nets zone guard} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set metal1 [$tech findLayer Metal1]
  set metal2 [$tech findLayer Metal2]
  set bucket 20000
  set trunk {}
  set zones {}
  foreach net $nets {
    dict set trunk $net 1
    foreach box [trunk_pin_boxes $net] {
      set zone_box [list [expr {[$box xMin] - $zone}] [expr {[$box yMin] - $zone}] [expr {[$box xMax] + $zone}] \
        [expr {[$box yMax] + $zone}]]
      lassign $zone_box x0 y0 x1 y1
      for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
          dict lappend zones "$i,$j" $zone_box
        }
      }
    }
  }
  set obstructions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $trunk $net] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {$layer ne $metal1} {
          continue
        }
        set x0 [$rect xMin]
        set y0 [$rect yMin]
        set x1 [$rect xMax]
        set y1 [$rect yMax]
        set key "[expr {$x0 / $bucket}],[expr {$y0 / $bucket}]"
        if {![dict exists $zones $key]} {
          continue
        }
        foreach zone_box [dict get $zones $key] {
          lassign $zone_box zx0 zy0 zx1 zy1
          if {$x0 < $zx1 && $x1 > $zx0 && $y0 < $zy1 && $y1 > $zy0} {
            lappend obstructions [odb::dbObstruction_create $block $metal2 [expr {$x0 - $guard}] \
              [expr {$y0 - $guard}] [expr {$x1 + $guard}] [expr {$y1 + $guard}]]
            break
          }
        }
      }
    }
  }
  return $obstructions
}
