# The clock trunks, which the global routing step routed alone on Metal4 and Metal5 (flow/trunk_route.tcl), are held
# while the detailed routing step routes every other net and mends antennas, and given back after it. The file serves
# the hooks before and after detailed routing.
source [file join [file dirname [info script]] antenna_hold.tcl]
source [file join [file dirname [info script]] held_wires.tcl]
set block [ord::get_db_block]
if {[info exists ::trunk_held]} {
  release_wires $::trunk_held
  foreach entry $::trunk_held {
    if {[[lindex $entry 0] getWire] eq "NULL"} {
      utl::error FLW 912 "clock trunk net [[lindex $entry 0] getName] lost its wires while it was held"
    }
  }
  utl::info FLW 913 "[llength $::trunk_held] clock trunk nets released"
  unset ::trunk_held
  return
}

set trunks {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "grade_trunk"} {
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 914 "clock trunk net [$net getName] has no route from the global routing step"
    }
    lappend trunks $net
  }
}
if {![llength $trunks]} {
  utl::error FLW 915 "no net carries the trunk rule grade_trunk"
}
set ::trunk_held [hold_wires $trunks]
utl::info FLW 916 "[llength $::trunk_held] clock trunk nets held while the other nets route"
