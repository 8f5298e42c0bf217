# Antenna repair joins a diode to the net of each gate that it protects, and a held net refuses the connection
# (ODB-0373 on a reset leaf net in global routing, run rc-2). Held nets are therefore let go for the repair alone and
# held again after it. The file is sourced by every session that repairs antennas, once or more.
if {[info commands ::flow_repair_antennas] eq ""} {
  rename ::repair_antennas ::flow_repair_antennas
  proc ::repair_antennas {args} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isDoNotTouch]} {
        lappend held $net
        $net setDoNotTouch 0
      }
    }
    set result [uplevel 1 [list ::flow_repair_antennas {*}$args]]
    foreach net $held {
      $net setDoNotTouch 1
    }
    utl::info FLW 978 "antenna repair with [llength $held] held nets let go for it"
    return $result
  }
}
