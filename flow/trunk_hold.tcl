# The clock trunks, which the global routing step routed alone (flow/trunk_route.tcl), are held while the detailed
# routing step routes every other net and mends antennas, and given back after it. The file serves the hooks before
# and after detailed routing; antenna repair lets go of held nets for its own run (flow/antenna_hold.tcl).
source [file join [file dirname [info script]] antenna_hold.tcl]
source [file join [file dirname [info script]] held_wires.tcl]
source [file join [file dirname [info script]] trunks.tcl]
set block [ord::get_db_block]
if {[info exists ::trunk_held]} {
  release_wires $::trunk_held
  utl::info FLW 913 "[llength $::trunk_held] clock trunk nets given back after detailed routing"
  unset ::trunk_held
  return
}

set trunks [trunk_nets $block]
if {![llength $trunks]} {
  utl::error FLW 915 "no net carries the trunk rule grade_trunk"
}
foreach net $trunks {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 914 "clock trunk net [$net getName] has no route from the global routing step"
  }
}
set ::trunk_held [hold_wires $trunks]
utl::info FLW 916 "[llength $::trunk_held] clock trunk nets held while the other nets route"
