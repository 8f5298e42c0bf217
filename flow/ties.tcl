# The stock tie repair gives every tied pin a cell of its own, some 6,000 here. Once the loads have their places,
# ties of one kind within a 30 um bin are merged, up to the kit's fanout limit of 8 loads a tie.
set block [ord::get_db_block]
set bin [expr {30 * [$block getDbUnitsPerMicron]}]
set max_loads 8

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

set bins [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo} || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend bins [list $master [expr {$x / $bin}] [expr {$y / $bin}]] [list $inst $net]
}

set removed 0
dict for {key ties} $bins {
  set keeper ""
  set loads 0
  foreach tie $ties {
    lassign $tie inst net
    set sinks [input_pins $net]
    if {$keeper eq "" || $loads + [llength $sinks] > $max_loads} {
      set keeper $net
      set loads [llength $sinks]
      continue
    }
    foreach sink $sinks {
      $sink disconnect
      $sink connect $keeper
    }
    incr loads [llength $sinks]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 956 "merged away $removed tie cells"
