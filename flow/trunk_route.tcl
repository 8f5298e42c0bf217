# The clock trunks are routed first and alone, between the global and the detailed routing steps, with Metal2 and
# Metal3 kept to zones around their pins (flow/trunks.tcl), and the detailed routing step holds them while it routes
# every other net (flow/trunk_hold.tcl). The pass is a session of its own, on the global routing step's result,
# because the router reads the block once a session: the global routing step reads it for pin access before its
# repairs add and resize cells, and held in the session that had routed them, the trunks slowed the main pass 50
# times (run trunk-1).
# The trunks' antennas are mended here, since the detailed routing step holds the trunks and leaves them alone: a
# trunk over the antenna ratio gets diodes, and the whole pass runs again in the next session (TRUNK_REROUTE = 1)
# with every wire taken off first. A session that placed diodes leaves the file TRUNK_PENDING; the last one
# (TRUNK_LAST = 1) places none.
source [file join [file dirname [info script]] held_wires.tcl]
source [file join [file dirname [info script]] trunks.tcl]
source [file join [file dirname [info script]] antenna_hold.tcl]
read_db $::env(TRUNK_INPUT)
set block [ord::get_db_block]
set trunks [trunk_nets $block]
if {![llength $trunks]} {
  utl::error FLW 985 "no net carries the trunk rule grade_trunk"
}
file delete $::env(TRUNK_PENDING)

# wires of every regular net, taken off before the pass runs again and after antenna repair, which leaves wires from
# its global routes on the nets that the pass did not route (44,390 in run trunk-5, which the next pass then found in
# its way: DRT-1231 on 56 pins)
proc clear_wires {block} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {$::env(TRUNK_REROUTE)} {
  clear_wires $block
}

# every other net gives up its guides for the pass
set names {}
foreach net $trunks {
  dict set names [$net getName] 1
}
set waiting {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $names [$net getName]]} {
    continue
  }
  set guides [take_guides $net]
  if {[llength $guides]} {
    lappend waiting $net $guides
  }
}

# one routing run of the trunk nets under the keep-out and the pin guard; returns the router's violation count
proc route_trunks {trunks waiting report} {
  set zone [ord::microns_to_dbu $::env(TRUNK_PIN_ZONE)]
  set keepout [trunk_keepout $trunks $zone]
  set guard [trunk_pin_guard $trunks $zone [ord::microns_to_dbu $::env(TRUNK_PIN_GUARD)]]
  utl::info FLW 980 "routing [llength $trunks] clock trunk nets first, Metal2 and Metal3 within\
    $::env(TRUNK_PIN_ZONE) um of their pins ([llength $keepout] keep-out rectangles) and Metal2 off [llength $guard]\
    pins of other nets there, $waiting nets wait"
  detailed_route -output_drc $report -verbose 1 -or_seed $::env(OR_SEED) -droute_end_iter 20
  foreach obstruction [concat $keepout $guard] {
    odb::dbObstruction_destroy $obstruction
  }
  set file [open $report]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  return $violations
}

set waiting_count [expr {[llength $waiting] / 2}]
set violations [route_trunks $trunks $waiting_count $::env(REPORTS_DIR)/5_1_trunk_drc.rpt]

set unrouted {}
foreach net $trunks {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 981 "[llength $unrouted] clock trunk nets have no route after the trunk pass, e.g.\
    [lindex $unrouted 0]"
}
foreach {net guides} $waiting {
  give_guides $net $guides
}
set faults [trunk_faults $block]
utl::info FLW 982 "[llength $trunks] clock trunk nets routed ahead of the rest with $violations router violations,\
  [llength $faults] of them with Metal2 or Metal3 wires further than a gcell from their pins"
# Only the trunks have detailed wires in this session, so the antenna check sees them alone.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_1_trunk_antennas.log]
if {$antennas && !$::env(TRUNK_LAST)} {
  set before [llength [$block getInsts]]
  repair_antennas
  set diodes [expr {[llength [$block getInsts]] - $before}]
  clear_wires $block
  utl::info FLW 983 "$antennas clock trunk nets over the antenna ratio, $diodes diodes placed; the pass runs again"
  set pending [open $::env(TRUNK_PENDING) w]
  puts $pending "$antennas $diodes"
  close $pending
} elseif {$antennas} {
  utl::warn FLW 919 "$antennas clock trunk nets over the antenna ratio after the last trunk pass"
} else {
  utl::info FLW 984 "no clock trunk net over the antenna ratio"
}
write_db $::env(TRUNK_OUTPUT)
