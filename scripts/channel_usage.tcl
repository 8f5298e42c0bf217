# Metal5 route guides over channel C, the channel between macro rows 1 and 2, in gcells of the global routing grid:
# nets per gcell, and the tracks that the clock trunks take there (two for the double width)
read_db $::env(CHANNEL_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer Metal5]

# channel C from the macro rows
set rows {}
set x0 1e12
set x1 -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [$box yMax]
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
  }
}
set bottoms [lsort -integer [dict keys $rows]]
if {[llength $bottoms] != 4} {
  error "expected four macro rows, found [llength $bottoms]"
}
set y0 [lindex [dict get $rows [lindex $bottoms 1]] 0]
set y1 [lindex $bottoms 2]

# gcells and Metal5 tracks
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set step [expr {[lindex $ys 1] - [lindex $ys 0]}]
set track_grid [$block findTrackGrid $layer]
set pitch [expr {[lindex [$track_grid getGridY] 1] - [lindex [$track_grid getGridY] 0]}]
set tracks [expr {$step / $pitch}]

set usage {}
set trunk {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  set is_trunk [expr {$rule ne "NULL" && [$rule getName] eq "grade_trunk"}]
  set seen {}
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "Metal5"} {
      continue
    }
    set box [$guide getBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    for {set x [expr {max([$box xMin], $x0)}]} {$x < min([$box xMax], $x1)} {incr x $step} {
      for {set y [expr {max([$box yMin], $y0)}]} {$y < min([$box yMax], $y1)} {incr y $step} {
        set cell [expr {$x / $step}],[expr {$y / $step}]
        if {[dict exists $seen $cell]} {
          continue
        }
        dict set seen $cell 1
        dict incr usage $cell
        if {$is_trunk} {
          dict incr trunk $cell 2
        }
      }
    }
  }
}
set cells [dict size $usage]
set total 0
set most 0
foreach {cell count} $usage {
  incr total $count
  set most [expr {max($most, $count)}]
}
set trunk_total 0
set trunk_most 0
foreach {cell count} $trunk {
  incr trunk_total $count
  set trunk_most [expr {max($trunk_most, $count)}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "channel C y %.1f to %.1f um, %d Metal5 tracks a gcell of %.1f um" [expr {double($y0) / $dbu}] \
  [expr {double($y1) / $dbu}] $tracks [expr {double($step) / $dbu}]]
puts [format "Metal5 guides in %d gcells: %.1f nets a gcell on the mean, %d at most" $cells \
  [expr {double($total) / max($cells, 1)}] $most]
puts [format "clock trunks: %.2f tracks a gcell on the mean, %d at most" [expr {double($trunk_total) / max($cells, 1)}] \
  $trunk_most]
