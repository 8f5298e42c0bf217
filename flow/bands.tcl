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
}
