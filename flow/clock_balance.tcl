# Clock balance steps after the builder's tree (CLOCK_TREE = builder), named in ::balance_steps. Each delays early
# branches at their head by clock buffers, one a round, until they are within the tolerance of their target. The
# gate and leaf steps serve the builder's tree, where the gated registers came out 0.2 to 0.4 ns ahead of the ungated
# ones, and the skew step delays the clocks of short setup endpoints.
set ::balance_buffer sg13g2_buf_2
set ::balance_tolerance 0.05
set ::balance_rounds 6
set ::balance_leaf_quantile 0.75

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# latency of the rising source edge at a clock pin, slow corner, late
proc rise_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark] || $mark ne "^"} {
      continue
    }
    set value [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
  }
  $paths finish
  return $latest
}

# head of the branch that clocks a register: its clock gate, or free for the ungated tree; at the leaf level, the
# buffer that drives its clock pin
proc branch_head {iterm level} {
  set net [$iterm getNet]
  if {$level eq "leaf" && $net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return [[$driver getInst] getName]
    }
  }
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return free
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      return [$inst getName]
    } elseif {[string match sg13g2_inv_* $master]} {
      return inverted
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return free
    }
  }
  return free
}

proc clock_input {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [$inst findITerm A_CLK]
  }
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return [$inst findITerm A]
  }
  return [$inst findITerm CLK]
}

# clock pins of the registers and macros on a head's output net; its other loads keep their timing
proc register_loads {inst} {
  set master [$inst getMaster]
  set output [$inst findITerm [expr {[string match *lgcp* [$master getName]] ? "GCLK" : "X"}]]
  set pins {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [[$iterm getInst] getMaster]
    if {[$load isBlock] || ([$load isSequential] && ![string match *lgcp* [$load getName]])} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc measure_branches {level} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set latencies {}
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks clk_core]] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set head [$inst getName]
    } else {
      set head [branch_head $iterm $level]
    }
    if {$head eq "inverted"} {
      continue
    }
    set latency [rise_latency $pin]
    if {$latency ne ""} {
      dict lappend latencies $head $latency
    }
  }
  set means {}
  dict for {head values} $latencies {
    dict set means $head [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Gate level: each gated branch is brought to the ungated registers' mean. Leaf level: each leaf buffer, gate and
# macro is brought to the latency that the latest quarter of them already reach.
proc balance_clock_branches {level} {
  set block [ord::get_db_block]
  set means [measure_branches $level]
  if {$level eq "gate"} {
    if {![dict exists $means free]} {
      utl::error FLW 940 "no ungated register of clk_core found"
    }
    set target [dict get $means free]
  } else {
    set sorted [lsort -real [dict values $means]]
    set target [lindex $sorted [expr {int($::balance_leaf_quantile * ([llength $sorted] - 1))}]]
  }
  for {set round 1} {$round <= $::balance_rounds} {incr round} {
    if {$round > 1} {
      set means [measure_branches $level]
    }
    set early {}
    dict for {head mean} $means {
      if {$head eq "free" || $mean >= $target - $::balance_tolerance} {
        continue
      }
      lappend early $head
    }
    utl::info FLW 941 [format "clock balance, %s level, round %d: target %.3f ns, %d of %d branches early" $level \
      $round $target [llength $early] [dict size $means]]
    if {![llength $early]} {
      break
    }
    foreach head $early {
      set inst [$block findInst $head]
      if {$level eq "gate" || [[$inst getMaster] isBlock]} {
        set pin [clock_input $inst]
        set loads [list [get_pins [$inst getName]/[[$pin getMTerm] getName]]]
      } else {
        set loads [register_loads $inst]
      }
      if {![llength $loads]} {
        utl::error FLW 943 "clock branch $head has no register load to delay"
      }
      set cell [expr {[llength $loads] > 1 ? "sg13g2_buf_4" : $::balance_buffer}]

      # at the centre of its loads, so that the wire to the head carries the long run
      set x 0.0
      set y 0.0
      foreach load $loads {
        lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      set dbu [$block getDbUnitsPerMicron]
      set count [llength $loads]
      set name "clock_balance_$::balance_inserted"
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] -buffer_name $name -net_name ${name}_net
      incr ::balance_inserted
    }
  }
}

# useful skew
# Setup endpoints that are short at the tree, by the margin that extraction and routing took in earlier passes,
# get their own clock later by one buffer a round, as long as the paths that the register launches keep their
# own margin. Hold repair follows and mends the paths into them.
set ::skew_margin 0.25
set ::skew_keep 0.45
set ::skew_rounds 3
set ::skew_step 0.12

proc delay_short_captures {} {
  set block [ord::get_db_block]

  # no register may end later than the latest one does now, so that the skew stays as balanced
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set latest 0
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks clk_core]] {
    set latency [rise_latency $pin]
    if {$latency ne "" && $latency > $latest} {
      set latest $latency
    }
  }
  for {set round 1} {$round <= $::skew_rounds} {incr round} {
    estimate_parasitics -placement
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                        -slack_max $::skew_margin] {
      lappend ends [get_full_name [[$path_end path] pin]]
    }
    set delayed 0
    foreach name $ends {
      if {![string match */D $name]} {
        continue
      }
      set inst [[get_pins $name] instance]
      set clock [get_pins -quiet [get_full_name $inst]/CLK]
      set q [get_pins -quiet [get_full_name $inst]/Q]
      if {$clock eq "" || $q eq ""} {
        continue
      }
      set driver [driver_iterm [[sta::sta_to_db_pin $clock] getNet]]
      if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      if {[get_property $q slack_max] < $::skew_keep} {
        continue
      }
      set latency [rise_latency $clock]
      if {$latency eq "" || $latency + $::skew_step > $latest} {
        continue
      }
      lassign [[sta::sta_to_db_inst $inst] getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      set buffer "clock_skew_$::balance_inserted"
      insert_buffer -buffer_cell $::balance_buffer -load_pins [list $clock] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $buffer \
        -net_name ${buffer}_net
      incr ::balance_inserted
      incr delayed
    }
    utl::info FLW 944 [format "useful skew round %d: %d endpoints under %.2f ns, %d clocks delayed, latest %.3f ns" \
      $round [llength $ends] $::skew_margin $delayed $latest]
    if {!$delayed} {
      break
    }
  }
}

set ::balance_inserted 0
foreach step $::balance_steps {
  switch $step {
    gate {balance_clock_branches gate}
    leaf {balance_clock_branches leaf}
    skew {delay_short_captures}
    default {utl::error FLW 945 "unknown clock balance step $step"}
  }
}
set report [open $::env(REPORTS_DIR)/clock_balance.txt w]
puts $report [format "%-64s %10s" branch mean_ns]
dict for {head mean} [measure_branches gate] {
  puts $report [format "%-64s %10.3f" $head $mean]
}
close $report
utl::info FLW 942 "$::balance_inserted clock balance buffers ($::balance_steps)"
