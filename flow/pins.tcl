source $::env(PLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_w [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_h [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Pins stand two tracks apart, in groups centred where their logic sits. Metal3 on the west and east edges follows
# its 0.42 um tracks, Metal2 on the north and south edges its 0.48 um tracks.
proc place_group {side patterns center} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_w [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set die_h [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 910 "no port matches $patterns"
  }
  set names [lsort -dictionary $names]
  if {$side in {west east}} {
    set layer Metal3
    set pitch 0.84
  } else {
    set layer Metal2
    set pitch 0.96
  }
  set first [expr {$pitch * round(($center - 0.5 * $pitch * ([llength $names] - 1)) / $pitch)}]
  foreach name $names {
    switch $side {
      west  { set location [list 0 $first] }
      east  { set location [list $die_w $first] }
      south { set location [list $first 0] }
      north { set location [list $first $die_h] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.30 0.60} -force_to_die_boundary
    set first [expr {$first + $pitch}]
  }
}

set channel_a [expr {($::plan(row_y0) + $::plan(macro_h) + $::plan(row_y1)) / 2}]
set channel_c [expr {($::plan(row_y1) + $::plan(macro_h) + $::plan(row_y2)) / 2}]
set array_middle [expr {$::plan(west_x) + $::plan(macro_w) + ($::plan(east_x) - $::plan(west_x) - $::plan(macro_w)) / 2}]
set south_middle [expr {$::plan(core_y0) + $::plan(south_h) / 2}]

# west: acquisition and bus entry
place_group west {smp_*} $channel_a
place_group west {bus_in_*} $channel_c

# east: bus exit, and pixels at the east end of the south band
place_group east {bus_out_*} $channel_c
place_group east {pix_*} $south_middle

# north: delay indices over the array
place_group north {idx_*} $array_middle

# scan inputs of the clk_core chains over the column gap, beside the banks whose falling-edge write registers lead
# them: the chains of the two lower bank rows from the south edge, those of the two upper rows from the north edge.
# From the south edge at five eighths of the width, the input of the top row's chain missed its half-period budget
# in shift by 0.051 ns across 1.5 mm (run release-1).
set scan_gap 40
place_group north {scan_in\\[4\\] scan_in\\[5\\] scan_in\\[6\\] scan_in\\[7\\]} [expr {$array_middle - $scan_gap}]
place_group south {scan_in\\[0\\] scan_in\\[1\\] scan_in\\[2\\] scan_in\\[3\\]} $array_middle

# south: register port west of the clock, test and core reset east of it
place_group south {clk_core} [expr {$die_w / 2}]
place_group south {cfg_* reg_clk rst_reg_n} [expr {$die_w / 4}]
place_group south {rst_core_n test_mode scan_en scan_out* scan_in\\[8\\]} [expr {$die_w * 5 / 8}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 911 "ports without a place: $unplaced"
}
