# Spare cells for metal-only changes, in clusters over every standard-cell area. Each cluster holds every kind, so
# that any row site lies within SPARE_REACH of a complete cluster. Sites are planned SPARE_MARGIN nearer than that,
# which leaves room for legalization and for the cluster's own extent.
set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set ::spare_reach [expr {$::env(SPARE_REACH) - $::env(SPARE_MARGIN)}]

# kinds: name, cell, count in every cluster, extra count in a dense one
set ::spare_kinds {
  nand2 sg13g2_nand2_1  1 1
  nor2  sg13g2_nor2_1   1 1
  inv   sg13g2_inv_1    1 0
  mux2  sg13g2_mux2_1   1 0
  xor2  sg13g2_xor2_1   1 0
  aoi21 sg13g2_a21oi_1  1 0
  oai21 sg13g2_o21ai_1  1 0
  buf   sg13g2_buf_8    1 0
  dff   sg13g2_sdfrbp_1 1 0
}

# row sites, every second row and every 8 um
proc spare_samples {} {
  set core [$::spare_block getCoreArea]
  set samples {}
  foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {(([$box yMin] - [$core yMin]) / $height) % 2} {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::spare_dbu}]
    for {set x [expr {[$box xMin] / double($::spare_dbu) + 0.5}]} {$x < [$box xMax] / double($::spare_dbu)} \
        {set x [expr {$x + 8.0}]} {
      lappend samples [list $x $y]
    }
  }
  return $samples
}

# The bank and write fences are sized for their own registers and take no spare.
proc spare_allowed {samples} {
  set fences {}
  foreach region [$::spare_block getRegions] {
    if {![regexp {^(bank|write)} [$region getName]]} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {$value / double($::spare_dbu)}}]
    }
  }
  set allowed {}
  foreach sample $samples {
    lassign $sample x y
    set inside 0
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1
      if {$x >= $x0 - 5 && $x <= $x1 + 5 && $y >= $y0 - 5 && $y <= $y1 + 5} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend allowed $sample
    }
  }
  return $allowed
}

proc spare_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Greedy cover: each new site is the allowed sample that reaches the most row sites still uncovered, and sites that
# later ones make redundant are dropped at the end.
proc spare_sites {} {
  set samples [spare_samples]
  set candidates [spare_allowed $samples]
  set bin 20.0
  set buckets [dict create]
  foreach candidate $candidates index [lsearch -all $candidates *] {
    dict lappend buckets [list [expr {int([lindex $candidate 0] / $bin)}] [expr {int([lindex $candidate 1] / $bin)}]] $index
  }
  set span [expr {int($::spare_reach / $bin) + 1}]
  set reached [lrepeat [llength $candidates] {}]
  foreach sample $samples position [lsearch -all $samples *] {
    set column [expr {int([lindex $sample 0] / $bin)}]
    set row [expr {int([lindex $sample 1] / $bin)}]
    for {set dx -$span} {$dx <= $span} {incr dx} {
      for {set dy [expr {abs($dx) - $span - 1}]} {$dy <= $span + 1 - abs($dx)} {incr dy} {
        set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach index [dict get $buckets $key] {
          if {[spare_distance $sample [lindex $candidates $index]] <= $::spare_reach} {
            lset reached $index [concat [lindex $reached $index] $position]
            lappend reachers($position) $index
          }
        }
      }
    }
  }
  foreach position [lsearch -all $samples *] {
    if {![info exists reachers($position)]} {
      utl::error FLW 903 "no allowed spare site within [format %.0f $::spare_reach] um of row site [lindex $samples $position]"
    }
  }

  set gains [lmap list $reached {llength $list}]
  set covered [lrepeat [llength $samples] 0]
  set left [llength $samples]
  set chosen {}
  while {$left} {
    set best 0
    foreach gain $gains index [lsearch -all $gains *] {
      if {$gain > [lindex $gains $best]} {
        set best $index
      }
    }
    lappend chosen $best
    foreach position [lindex $reached $best] {
      if {[lindex $covered $position]} {
        continue
      }
      lset covered $position 1
      incr left -1
      foreach index $reachers($position) {
        lset gains $index [expr {[lindex $gains $index] - 1}]
      }
    }
  }

  set counts [lrepeat [llength $samples] 0]
  foreach index $chosen {
    foreach position [lindex $reached $index] {
      lset counts $position [expr {[lindex $counts $position] + 1}]
    }
  }
  set kept {}
  foreach index [lreverse $chosen] {
    set needed 0
    foreach position [lindex $reached $index] {
      if {[lindex $counts $position] < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept [lindex $candidates $index]
    } else {
      foreach position [lindex $reached $index] {
        lset counts $position [expr {[lindex $counts $position] - 1}]
      }
    }
  }
  return [lsort -real -index 0 [lsort -real -index 1 $kept]]
}

# placed standard cells within a 60 um square of each site
proc spare_density {sites} {
  set bin [expr {60 * $::spare_dbu}]
  set counts [dict create]
  foreach inst [$::spare_block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [$inst getLocation] x y
    dict incr counts [list [expr {$x / $bin}] [expr {$y / $bin}]]
  }
  return [lmap site $sites {
    set key [list [expr {int([lindex $site 0] * $::spare_dbu) / $bin}] [expr {int([lindex $site 1] * $::spare_dbu) / $bin}]]
    expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
  }]
}

proc spare_cell {name master x y} {
  set inst [odb::dbInst_create $::spare_block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::spare_dbu)}] [expr {round($y * $::spare_dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The spares' inputs are tied low through tie cells of their own cluster, up to the kit's fanout limit of eight pins
# a tie, each standing beside the spares that it ties, so the tie wires are a few microns long. The flip-flop's reset
# is tied low as well, which holds it cleared while its clock runs.
proc spare_inputs {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc spare_tie {prefix number x y iterms} {
  set tie [spare_cell ${prefix}_tie_$number sg13g2_tielo $x $y]
  set net [odb::dbNet_create $::spare_block ${prefix}_tie_${number}_net]
  [$tie findITerm L_LO] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  return [expr {[[$tie getMaster] getWidth] / double($::spare_dbu)}]
}

set sites [spare_sites]
set densities [spare_density $sites]
set dense_limit [lindex [lsort -integer $densities] [expr {[llength $densities] * 3 / 4}]]
set row_box [[lindex [$::spare_block getRows] 0] getBBox]
set row_height [expr {([$row_box yMax] - [$row_box yMin]) / double($::spare_dbu)}]

# Each cluster is laid out in rows of about 24 um around its site, which the legalizer then fits in.
set clock_net [[$::spare_block findBTerm $::env(SPARE_CLOCK)] getNet]
set cluster 0
set counts [dict create]
set core [$::spare_block getCoreArea]
foreach site $sites density $densities {
  lassign $site x0 y0
  set x0 [expr {min(max($x0, [$core xMin] / double($::spare_dbu) + 14.0), [$core xMax] / double($::spare_dbu) - 24.0)}]
  set y0 [expr {min(max($y0, [$core yMin] / double($::spare_dbu) + $row_height), \
    [$core yMax] / double($::spare_dbu) - 4 * $row_height)}]
  set prefix spare_c[format %02d $cluster]
  set x [expr {$x0 - 12.0}]
  set y [expr {$y0 - $row_height}]
  set ties 0
  set pending {}
  foreach {kind master count extra} $::spare_kinds {
    set total [expr {$count + ($density > $dense_limit ? $extra : 0)}]
    for {set index 0} {$index < $total} {incr index} {
      set inst [spare_cell ${prefix}_${kind}_$index $master $x $y]
      dict incr counts $master
      set x [expr {$x + [[$inst getMaster] getWidth] / double($::spare_dbu)}]
      if {$kind eq "dff"} {
        [$inst findITerm CLK] connect $clock_net
      }
      set inputs [spare_inputs $inst]
      if {[llength $pending] + [llength $inputs] > 8} {
        set x [expr {$x + [spare_tie $prefix $ties $x $y $pending]}]
        incr ties
        set pending {}
      }
      lappend pending {*}$inputs
      if {$x > $x0 + 12.0} {
        set x [expr {$x0 - 12.0}]
        set y [expr {$y + $row_height}]
      }
    }
  }
  set x [expr {$x + [spare_tie $prefix $ties $x $y $pending]}]
  dict incr counts sg13g2_tielo [incr ties]
  spare_cell ${prefix}_tiehi_0 sg13g2_tiehi $x $y
  spare_cell ${prefix}_diode_0 sg13g2_antennanp [expr {$x + 1.92}] $y
  spare_cell ${prefix}_diode_1 sg13g2_antennanp [expr {$x + 3.36}] $y
  dict incr counts sg13g2_tiehi
  dict incr counts sg13g2_antennanp 2
  incr cluster
}

# Global connection skips cells marked do-not-touch, so the supplies are joined first. The flip-flops stay free,
# because the tree step reconnects every clock sink.
global_connect
foreach inst [$::spare_block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$::spare_block getNets] {
  if {[string match spare_*_net [$net getName]]} {
    $net setDoNotTouch 1
  }
}
adopt_fenced_cells
set dense [llength [lmap density $densities {expr {$density > $dense_limit ? 1 : [continue]}}]]
utl::info FLW 904 "spare cells in $cluster clusters, $dense of them dense (over $dense_limit cells in 60 um):\
  [join [lmap {master count} $counts {string cat "$count $master"}] {, }]"
