source $::env(PLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bank k sits in row k mod 4, in the west column for k < 4 and the east column otherwise. Every macro has its pins
# on its bottom edge in R0, so rows 0 and 2 are mirrored to face rows 1 and 3 across channels A and B, and rows 1
# and 2 stand back to back across channel C.
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank] || $bank > 7 || $bank in $placed} {
    utl::error FLW 930 "macro [$inst getName] is not one of banks 0 to 7"
  }
  set row [expr {$bank % 4}]
  set x [expr {$bank < 4 ? $::plan(west_x) : $::plan(east_x)}]
  set y $::plan(row_y$row)
  set orient [expr {$row % 2 == 0 ? "MX" : "R0"}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend placed $bank
  utl::info FLW 931 [format "bank %d %s at %.2f %.2f %s" $bank [$inst getName] $x $y $orient]
}
if {[llength $placed] != 8} {
  utl::error FLW 932 "found [llength $placed] of the 8 macros"
}
