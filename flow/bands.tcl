# Cells that a step adds join no group, so a buffer inside a fenced band would be pushed out of it by the
# legalizer. Each step that adds cells therefore hands the new ones to the band they stand in. The bank fences
# are sized for their own registers and take none.
proc adopt_fenced_cells {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    if {[$region getName] ni {west south lane north} || ![llength [$region getGroups]]} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }

  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  utl::info FLW 945 "$adopted added cells joined the band they stand in"
  pull_into_fences
}

# The legalizer's group pass searches only from a start inside the fence, and one member that stands more than a
# site or a row outside it sends the whole group to its brick placement, which piles the cells at the fence's ends
# (a buffer_8 six sites over the west edge of the south band moved its cells 146 um on average). Members that
# global placement or repair left across an edge are therefore moved onto the sites and rows wholly inside.
proc pull_into_fences {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_w [[$row getSite] getWidth]
  set row_h [[$row getSite] getHeight]
  set x0 [$core xMin]
  set y0 [$core yMin]

  set pulled 0
  foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    if {[llength $boxes] != 1} {
      continue
    }
    set box [lindex $boxes 0]
    set x_lo [expr {$x0 + $site_w * int(ceil(([$box xMin] - $x0) / double($site_w)))}]
    set x_hi [expr {$x0 + $site_w * int(floor(([$box xMax] - $x0) / double($site_w)))}]
    set y_lo [expr {$y0 + $row_h * int(ceil(([$box yMin] - $y0) / double($row_h)))}]
    set y_hi [expr {$y0 + $row_h * int(floor(([$box yMax] - $y0) / double($row_h)))}]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
          continue
        }
        set bbox [$inst getBBox]
        lassign [$inst getLocation] x y
        set dx [expr {max(0, $x_lo - [$bbox xMin]) - max(0, [$bbox xMax] - $x_hi)}]
        set dy [expr {max(0, $y_lo - [$bbox yMin]) - max(0, [$bbox yMax] - $y_hi)}]
        if {$dx != 0 || $dy != 0} {
          $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
          incr pulled
        }
      }
    }
  }
  utl::info FLW 905 "$pulled fenced cells moved wholly inside their fences"
}
