# The clock trunks are routed first and alone, at the end of the global routing step, so that the router keeps them
# to their Metal4 and Metal5 guides. The detailed routing step starts from their wires and routes every net. The
# trunk pass runs in the global routing session rather than ahead of the main pass in the detailed routing session:
# with the trunks held in the session that had routed them, the main pass took 13 minutes for its first tenth (run
# trunk-1, against 15 s), since the router reads the block once a session.
source [file join [file dirname [info script]] antenna_hold.tcl]
set block [ord::get_db_block]
set ::trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "grade_trunk"} {
    lappend ::trunk_nets [$net getName]
  }
}
if {![llength $::trunk_nets]} {
  utl::error FLW 985 "no net carries the trunk rule grade_trunk"
}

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
# the first pass has only Metal4 and Metal5 for wires and reaches the pins by via stacks. Pin access still takes
# lower wires where a pin is crowded: 151 trunk nets had some further than a gcell from their pins (run route-8).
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
utl::info FLW 982 "[llength $::trunk_nets] clock trunk nets routed ahead of the rest"
