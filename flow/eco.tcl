source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] bands.tcl]

read_db $::env(ECO_ODB)
# the flow's layer values for the estimates, and LAYER_RC over them where given
proc load_layer_rc {} {
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  if {[env_var_exists_and_non_empty LAYER_RC]} {
    source $::env(LAYER_RC)
  }
}
load_layer_rc
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set step [expr {[env_var_exists_and_non_empty ECO_STEP] ? $::env(ECO_STEP) : "repair"}]
if {$step ni {extract repair access route check rc}} {
  utl::error FLW 969 "ECO_STEP is $step instead of extract, repair, access, route, check or rc"
}
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# timing figures
set timing_report $::env(REPORTS_DIR)/eco_timing.txt
if {$step eq "extract"} {
  set report [open $timing_report w]
  puts $report [format "%-48s %10s %10s %10s %10s" stage setup_wns setup_tns hold_wns hold_tns]
  close $report
}

proc slack {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

proc figures {stage} {
  set scene_slow [sta::find_scene slow]
  set scene_fast [sta::find_scene fast]
  set line [format "%-48s %10.3f %10.3f %10.3f %10.3f" $stage [slack slow max] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_slow max]] [slack fast min] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_fast min]]]
  puts "ECO $line"
  set report [open $::timing_report a]
  puts $report $line
  close $report
}

# Macro outputs over their capacitance limit, at the slow corner. The macro's Liberty gives the limit on the bus, which
# sign-off applies to every bit and the timer to none (run trunk-5: A_DOUT[45] of bank 5 at 64.7 fF, with no
# violation in the ECO's own check), so the ECO checks them itself against ECO_MACRO_OUTPUT_LIMITS (pairs of macro
# and limit in pF) times scale.
proc macro_limit_pins {scale} {
  set scene [sta::find_scene slow]
  set pins {}
  foreach {macro limit} $::env(ECO_MACRO_OUTPUT_LIMITS) {
    set cells [get_cells -quiet -hierarchical -filter "ref_name == $macro"]
    if {![llength $cells]} {
      utl::error FLW 912 "ECO_MACRO_OUTPUT_LIMITS names $macro, which no cell of the block is"
    }
    foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] && [$net capacitance $scene max] > $scale * $limit * 1e-12} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return $pins
}

proc electrical {stage} {
  set report [open $::timing_report a]
  puts $report [format "%-48s %d slew, %d capacitance violations, %d macro outputs over their limit" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength [macro_limit_pins 1.0]]]
  close $report
}

# extraction at the sign-off corners
# Sign-off extracts with the kit's cut resistances, which setRC.tcl lowers in the database for its estimates, and
# times the slow corner with 12% more capacitance and the fast corner with 12% less. The extraction here does the
# same, so that its slack follows sign-off, and the database keeps its own cut resistances afterwards.
proc kit_cut_resistances {} {
  set cuts {}
  set layer ""
  set cut 0
  set lef [open $::env(TECH_LEF)]
  foreach line [split [read $lef] \n] {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $lef
  if {![dict size $cuts]} {
    utl::error FLW 970 "no cut layer resistance found in $::env(TECH_LEF)"
  }
  return $cuts
}

define_process_corner -ext_model_index 0 X

proc extract_corners {stem} {
  set tech [ord::get_db_tech]
  set own {}
  dict for {name ohms} [kit_cut_resistances] {
    set layer [$tech findLayer $name]
    dict set own $name [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  dict for {name ohms} $own {
    [$tech findLayer $name] setResistance $ohms
  }

  set nominal $::env(RESULTS_DIR)/$stem.spef
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
      utl::error FLW 971 "$nominal has no single capacitance unit of 1 PF to scale"
    }
    set file [open $::env(RESULTS_DIR)/${stem}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
  file delete $nominal
  read_corners $stem
}

proc read_corners {stem} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

source [file join [file dirname [info script]] held_wires.tcl]
source [file join [file dirname [info script]] trunks.tcl]

proc net_digest {net} {
  set text {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      lappend text [lreplace $shape 0 0 [[lindex $shape 0] getName]]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend text [list special [$via getName] {*}[$box getViaXY]]
      } else {
        lappend text [list special [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set text [lsort $text]
  return [list [llength $text] [zlib crc32 [join $text \n]]]
}

proc block_digests {block} {
  set digests {}
  foreach net [$block getNets] {
    dict set digests [$net getName] [net_digest $net]
  }
  return $digests
}

# routing of the edited nets alone
# Each net that the ECO left alone is held for the run (flow/held_wires.tcl). The router reads the block once a
# session and keeps it, so the nets must be held before its first command, and its pin access crashed there writing
# access points back (dbITerm::setAccessPoint). Pin access therefore runs in a session of its own after each change
# of cells, and the routing session uses the access points that it stored.
# Trunk nets that the trunk pass routed are held like the others. In the trunk pass every other net with wires is
# held, edited or not, since the pass's keep-out covers their Metal2 and Metal3 (run trunk-4: an edited net routed in
# an earlier session and left free gave 3,000 violations against it).
proc hold_unedited {block edited} {
  set trunk_pass [expr {[info exists ::trunk_pass] && $::trunk_pass}]
  set nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL" || [$net isSpecial]} {
      continue
    }
    set reason [expr {[dict exists $edited $name] ? [dict get $edited $name] : ""}]
    if {$reason eq "" || $reason eq "trunk" || ($trunk_pass && $reason ne "routing")} {
      lappend nets $net
    }
  }
  return [hold_wires $nets]
}

proc route_edited {edited route_args} {
  set block [ord::get_db_block]
  set start [clock seconds]
  set held [hold_unedited $block $edited]
  utl::info FLW 990 "[llength $held] nets held, [dict size $edited] edited"
  log_cmd detailed_route {*}$route_args -no_pin_access
  release_wires $held
  utl::info FLW 991 "routing of the edited nets took [expr {[clock seconds] - $start}] s"
}

proc pin_access_helper {} {
  set arguments ""
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  log_cmd pin_access {*}$arguments
}

proc violation_nets {report} {
  set nets {}
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source [regexp -all -inline {\S+} $sources] {
          if {[regexp {^net:(.+)$} $source -> name]} {
            dict set nets $name 1
          }
        }
      }
    }
    close $file
  }
  return [dict keys $nets]
}

# nets whose pins, cells or wires the edits changed
proc net_terms {net} {
  set terms [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lappend terms {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $terms]
}

proc snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] [list [net_terms $net] [expr {[$net getWire] ne "NULL"}]]
    }
  }
  return [list $cells $nets]
}

proc edited_nets {block before} {
  lassign $before cells nets
  set edited {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $edited [$net getName]]} {
        dict set edited [$net getName] cell
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $edited $name]} {
      continue
    }
    if {![dict exists $nets $name]} {
      dict set edited $name new
    } elseif {[lindex [dict get $nets $name] 0] ne [net_terms $net]} {
      dict set edited $name pins
    } elseif {[lindex [dict get $nets $name] 1] && [$net getWire] eq "NULL"} {
      dict set edited $name wire
    }
  }
  dict for {name state} $nets {
    if {[$block findNet $name] eq "NULL"} {
      dict set edited $name removed
    }
  }
  return $edited
}

proc write_edited {edited file_name} {
  set file [open $file_name w]
  dict for {name reason} $edited {
    puts $file [list $name $reason]
  }
  close $file
  set counts {}
  dict for {name reason} $edited {
    dict incr counts $reason
  }
  set summary [join [lmap {reason count} $counts {string cat "$count $reason"}] {, }]
  utl::info FLW 992 "[dict size $edited] edited nets ($summary)"
}

proc read_edited {file_name} {
  set edited {}
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    if {[llength $line]} {
      dict set edited {*}$line
    }
  }
  close $file
  return $edited
}

# hold slack of each endpoint, as {pin slack}, for the count worst at the corner
proc endpoint_slacks {corner side count} {
  sta::redirect_string_begin
  report_checks -corner $corner -path_delay $side -group_path_count $count -endpoint_path_count 1 -format end \
    -digits 3
  set text [sta::redirect_string_end]
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
        dict set slacks $pin $slack
      }
    } elseif {[regexp {\((MET|VIOLATED)\)} $line]} {
      utl::error FLW 967 "unread line in the endpoint report: $line"
    }
  }
  if {![dict size $slacks]} {
    utl::error FLW 968 "the endpoint report at $corner lists no endpoint"
  }
  return $slacks
}

# The flow's hold repair aims at HOLD_SLACK_MARGIN on the global-route estimate. The margin that sign-off needs is
# the amount by which extraction reads an endpoint's hold slack below that estimate, on the endpoints that the
# repair works on: the worst ones under the estimate.
set ::hold_sample 2000
proc hold_gap {estimated extracted} {
  set near {}
  set gaps {}
  foreach {pin slack} $estimated {
    if {[dict exists $extracted $pin]} {
      lappend gaps [expr {$slack - [dict get $extracted $pin]}]
      if {$slack < $::env(HOLD_SLACK_MARGIN) + 0.1} {
        lappend near [expr {$slack - [dict get $extracted $pin]}]
      }
    }
  }
  set file [open $::env(REPORTS_DIR)/eco_hold_gap.txt w]
  puts $file "hold slack at the fast corner, global-route estimate minus extraction, on the $::hold_sample worst\
    endpoints of each (ns)"
  foreach {label values} [list "endpoints in both lists" $gaps \
      "of them under [expr {$::env(HOLD_SLACK_MARGIN) + 0.1}] ns estimated" $near] {
    if {![llength $values]} {
      puts $file [format "%-40s none" $label]
      continue
    }
    set sorted [lsort -real $values]
    set count [llength $sorted]
    puts $file [format "%-40s %5d  mean %6.3f  median %6.3f  95%% %6.3f  99%% %6.3f  max %6.3f" $label $count \
      [expr {[tcl::mathop::+ {*}$sorted] / $count}] [lindex $sorted [expr {$count / 2}]] \
      [lindex $sorted [expr {int(0.95 * ($count - 1))}]] [lindex $sorted [expr {int(0.99 * ($count - 1))}]] \
      [lindex $sorted end]]
  }
  close $file
}

# The input is extracted in a session of its own. Extraction reorders the wires in the database, and the repair
# keeps every wire that it does not route exactly as it was read.
if {$step eq "extract"} {
  if {![design_is_routed]} {
    utl::error FLW 972 "$::env(ECO_ODB) is not routed"
  }
  global_route -start_incremental
  estimate_parasitics -global_routing
  figures "input, global-route estimate"
  set estimated [endpoint_slacks fast min $::hold_sample]
  extract_corners eco_input
  figures "input, extracted"
  electrical "input, extracted"
  hold_gap $estimated [endpoint_slacks fast min $::hold_sample]
  exit
}

# layer RC of the flow's estimates against the extraction
proc spef_totals {file_name wanted} {
  set totals {}
  set names {}
  set c_scale 1.0
  set r_scale 1.0
  set section ""
  set current ""
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set c_scale [expr {$value * [dict get {PF 1e3 FF 1.0} $unit]}]
    } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set r_scale [expr {$value * [dict get {OHM 1.0 KOHM 1e3} $unit]}]
    } elseif {$line eq "*NAME_MAP"} {
      set section map
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name total]} {
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      set key [string map {\\ {}} $name]
      set current [expr {[dict exists $wanted $key] ? $key : ""}]
      if {$current ne ""} {
        dict set totals $current [list [expr {$total * $c_scale}] 0.0]
      }
      set section net
    } elseif {$current ne "" && $line eq "*RES"} {
      set section res
    } elseif {[string match {\**} $line] && $section eq "res"} {
      set section net
    } elseif {$section eq "res" && $current ne "" && [llength $line] == 4} {
      lassign [dict get $totals $current] capacitance resistance
      dict set totals $current [list $capacitance [expr {$resistance + [lindex $line 3] * $r_scale}]]
    } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {$section eq "map" && $line ne ""} {
      set section ""
    }
  }
  close $file
  return $totals
}

proc load_slews {nets} {
  set slews {}
  foreach name $nets {
    set worst 0.0
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      utl::error FLW 999 "net $name is not in the timing graph"
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    dict set slews $name $worst
  }
  return $slews
}

proc spread {entries count offset} {
  set picked {}
  set size [llength $entries]
  for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $entries [expr {int(($index + $offset) * $size / double($count))}]]
  }
  return $picked
}

proc solve {matrix vector} {
  set size [llength $vector]
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row $column} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $row
      }
    }
    set swap [lindex $matrix $column]
    lset matrix $column [lindex $matrix $pivot]
    lset matrix $pivot $swap
    set swap [lindex $vector $column]
    lset vector $column [lindex $vector $pivot]
    lset vector $pivot $swap
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $column} {
        continue
      }
      set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
      for {set index $column} {$index < $size} {incr index} {
        lset matrix $row $index [expr {[lindex $matrix $row $index] - $factor * [lindex $matrix $column $index]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
    }
  }
  set solution {}
  for {set index 0} {$index < $size} {incr index} {
    lappend solution [expr {[lindex $vector $index] / [lindex $matrix $index $index]}]
  }
  return $solution
}

# least squares of the relative error: each row holds one net's lengths divided by its extracted value
proc relative_fit {rows targets} {
  set size [llength [lindex $rows 0]]
  set matrix [lrepeat $size [lrepeat $size 0.0]]
  set vector [lrepeat $size 0.0]
  foreach row $rows target $targets {
    for {set i 0} {$i < $size} {incr i} {
      lset vector $i [expr {[lindex $vector $i] + [lindex $row $i] * $target}]
      for {set j 0} {$j < $size} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + [lindex $row $i] * [lindex $row $j]}]
      }
    }
  }
  return [solve $matrix $vector]
}

proc ratios {values} {
  set values [lsort -real $values]
  return [format "%6.3f %6.3f %6.3f" [mean $values] [lindex $values 0] [lindex $values end]]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc fitted {rows} {
  set values [relative_fit $rows [lrepeat [llength $rows] 1.0]]
  set factor [mean [lmap row $rows {tcl::mathop::+ {*}[lmap x $row v $values {expr {$x * $v}}]}]]
  return [lmap v $values {expr {$v / $factor}}]
}

if {$step eq "rc"} {
  set dbu [$block getDbUnitsPerMicron]
  set layers {Metal2 Metal3 Metal4 Metal5}
  source [file join [file dirname [info script]] global_route_setup.tcl]

  # samples of long and medium signal nets, spread over their routed lengths
  set routed {}
  set long {}
  set medium {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL"} {
      continue
    }
    set lengths [dict create {*}[concat {*}[lmap layer $layers {list $layer 0.0}]]]
    foreach shape [wire_shapes $wire] {
      lassign $shape layer x1 y1 x2 y2
      if {[llength $shape] == 5 && [dict exists $lengths [$layer getName]]} {
        dict set lengths [$layer getName] [expr {[dict get $lengths [$layer getName]] + \
          max($x2 - $x1, $y2 - $y1) / double($dbu)}]
      }
    }
    set name [$net getName]
    dict set routed $name $lengths
    set length [tcl::mathop::+ {*}[dict values $lengths]]
    if {$length > 300} {
      lappend long [list $name $length]
    } elseif {$length > 50} {
      lappend medium [list $name $length]
    }
  }
  set long [lsort -real -index 1 $long]
  set medium [lsort -real -index 1 $medium]
  set samples [dict create \
    fit [concat [spread $long 40 0.25] [spread $medium 20 0.25]] \
    check [concat [spread $long 40 0.75] [spread $medium 20 0.75]] \
    long $long]
  set wanted {}
  dict for {sample entries} $samples {
    foreach entry $entries {
      dict set wanted [string map {\\ {}} [lindex $entry 0]] [lindex $entry 0]
    }
  }
  set names [dict values $wanted]
  utl::info FLW 998 "[llength $long] nets over 300 um, [llength $medium] from 50 to 300 um, [llength $names] sampled"

  # estimates
  global_route -start_incremental
  estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/rc_global.spef
  dict set results global [spef_totals $::env(RESULTS_DIR)/rc_global_slow.spef $wanted]
  dict set slews global [load_slews $names]

  # lengths and cuts as the global-route estimate counts them: one layer at 1 fF/um, or every cut at 1 ohm
  # Only the slow scene is changed, which leaves the database's layer values to the extraction.
  set unit_runs {}
  foreach layer [concat $layers cuts] {
    foreach other {Metal1 Metal2 Metal3 Metal4 Metal5} {
      set_layer_rc -layer $other -resistance 1e-12 -capacitance [expr {$other eq $layer ? 1e-3 : 1e-12}] -corner slow
    }
    foreach cut {Via1 Via2 Via3 Via4} {
      set_layer_rc -via $cut -resistance [expr {$layer eq "cuts" ? 1e-3 : 1e-12}] -corner slow
    }
    estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/rc_unit.spef
    dict set unit_runs $layer [spef_totals $::env(RESULTS_DIR)/rc_unit_slow.spef $wanted]
  }
  load_layer_rc
  set global {}
  foreach key [dict keys $wanted] {
    dict set global $key [concat [lindex [dict get $unit_runs cuts $key] 1] \
      [lmap layer $layers {lindex [dict get $unit_runs $layer $key] 0}]]
  }

  estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/rc_placement.spef
  dict set results placement [spef_totals $::env(RESULTS_DIR)/rc_placement_slow.spef $wanted]
  dict set slews placement [load_slews $names]

  # extraction at the slow corner, as sign-off
  extract_corners rc
  dict set results extracted [spef_totals $::env(RESULTS_DIR)/rc_slow.spef $wanted]
  dict set slews extracted [load_slews $names]

  # one line a net
  set table $::env(REPORTS_DIR)/rc_nets.txt
  set file [open $table w]
  puts $file [join {sample net routed_M2 routed_M3 routed_M4 routed_M5 global_vias global_M2 global_M3 global_M4
    global_M5 extracted_fF extracted_ohm extracted_slew global_fF global_ohm global_slew placement_fF placement_ohm
    placement_slew} " "]
  dict for {sample entries} $samples {
    foreach entry $entries {
      set name [lindex $entry 0]
      set key [string map {\\ {}} $name]
      set line [list $sample $key {*}[dict values [dict get $routed $name]] {*}[dict get $global $key]]
      foreach kind {extracted global placement} {
        lappend line {*}[dict get $results $kind $key] [dict get $slews $kind $name]
      }
      puts $file $line
      dict set data $sample $key [lrange $line 2 end]
    }
  }
  close $file

  # ratios of the estimates to the extraction
  set report [open $::env(REPORTS_DIR)/rc_compare.txt w]
  puts $report "layer RC: [expr {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE] ? $::env(LAYER_PARASITICS_FILE) : {platform setRC.tcl}}][expr {[env_var_exists_and_non_empty LAYER_RC] ? " and $::env(LAYER_RC)" : ""}]"
  puts $report [format "%-8s %-10s %-12s %6s %6s %6s" sample estimate quantity mean min max]
  dict for {sample nets} $data {
    foreach kind {global placement} offset {12 15} {
      foreach quantity {capacitance resistance slew} index {0 1 2} {
        set values {}
        dict for {key values_of_net} $nets {
          set extracted [lindex $values_of_net [expr {9 + $index}]]
          if {$extracted > 0} {
            lappend values [expr {[lindex $values_of_net [expr {$offset + $index}]] / $extracted}]
          }
        }
        puts $report [format "%-8s %-10s %-12s %s (%d nets)" $sample $kind $quantity [ratios $values] [llength $values]]
      }
    }
  }

  # the nets over 300 um with the worst extracted slew
  puts $report "\nworst extracted slews over 300 um (ns): extracted, global-route and placement estimates"
  set worst [lsort -real -decreasing -index 1 [lmap {key values} [dict get $data long] {list $key [lindex $values 11]}]]
  foreach entry [lrange $worst 0 7] {
    set values [dict get $data long [lindex $entry 0]]
    puts $report [format "%-48s %7.1f um %6.3f %6.3f %6.3f" [lindex $entry 0] \
      [tcl::mathop::+ {*}[lrange $values 0 3]] [lindex $values 11] [lindex $values 14] [lindex $values 17]]
  }

  # fit on the first sample
  # The estimate is linear in the values per layer and per cut, with the lengths and cuts counted above, so a least
  # squares fit of the relative error gives them, and one factor then brings the mean ratio to one.
  set scene [sta::find_scene slow]
  set c_rows {}
  set r_rows {}
  set c_placement {}
  set r_placement {}
  dict for {key values} [dict get $data fit] {
    lassign $values m2 m3 m4 m5 cuts g2 g3 g4 g5 capacitance resistance slew global_c global_r global_slew \
      placement_c placement_r
    lappend c_rows [lmap length [list $g2 $g3 $g4 $g5] {expr {$length / $capacitance}}]
    lappend r_rows [lmap length [list $g2 $g3 $g4 $g5 $cuts] {expr {$length / $resistance}}]
    lappend c_placement [expr {$placement_c / $capacitance}]
    lappend r_placement [expr {$placement_r / $resistance}]
  }
  set c_layer [fitted $c_rows]
  set r_layer [fitted $r_rows]
  puts $report "\nfit on [dict size [dict get $data fit]] nets, capacitance [lmap c $c_layer {format %.4f $c}] fF/um,\
    resistance [lmap r [lrange $r_layer 0 3] {format %.3f $r}] ohm/um and [format %.2f [lindex $r_layer 4]] ohm a cut"
  foreach corner {slow fast} factor [list 1.0 [expr {0.88 / 1.12}]] {
    foreach layer $layers c $c_layer r [lrange $r_layer 0 3] {
      puts $report [format "set_layer_rc -corner %s -layer %s -resistance %.4e -capacitance %.4e" $corner $layer \
        [expr {$r * 1e-3}] [expr {$c * $factor * 1e-3}]]
    }
    foreach cut {Via1 Via2 Via3 Via4} {
      puts $report [format "set_layer_rc -corner %s -via %s -resistance %.4e" $corner $cut \
        [expr {[lindex $r_layer 4] * 1e-3}]]
    }
    puts $report [format "set_wire_rc -corner %s -signal -resistance %.4e -capacitance %.4e" $corner \
      [expr {[est::wire_signal_resistance $scene] * 1e-9 / [mean $r_placement]}] \
      [expr {[est::wire_signal_capacitance $scene] * 1e6 * $factor / [mean $c_placement]}]]
  }
  close $report
  exit
}

# slew and capacitance limits, driver by driver
# Design repair buffered long nets on setup paths and cost 0.42 ns (runs eco-2b, eco-3b). Here every pin over a
# limit with the extracted parasitics is traced to the driver of its net, which is sized up one step a round; the
# net keeps its wire and its extraction. A driver with no larger size, and a macro output, gets a buffer beside it
# that takes over all its loads.
proc limit_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+-?[0-9.eE+-]+\s+-?[0-9.eE+-]+\s+(-[0-9.eE+-]+)\s+\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    } elseif {[regexp {VIOLATED} $line]} {
      utl::error FLW 962 "unread line in the limit report: $line"
    }
  }
  foreach pin [macro_limit_pins 0.95] {
    dict set pins $pin 1
  }
  return [dict keys $pins]
}

proc find_iterm {name} {
  set block [ord::get_db_block]
  set cut [string last / $name]
  set inst_name [string range $name 0 [expr {$cut - 1}]]
  set term [string range $name [expr {$cut + 1}] end]
  foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return [$inst findITerm $term]
    }
  }
  return NULL
}

# the limited pins' nets with their drivers, as {net driver} of odb objects; a port as driver is left to the report
proc limit_drivers {pins} {
  set block [ord::get_db_block]
  set drivers {}
  foreach name $pins {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set iterm [find_iterm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 963 "limit report names $name, which is no pin of the block"
      }
      set net [$iterm getNet]
    }
    if {[$net getSigType] ni {SIGNAL}} {
      continue
    }
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        dict set drivers [$net getName] [list $net $candidate]
      }
    }
  }
  return [dict values $drivers]
}

proc next_size {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem size]} {
    return NULL
  }
  set best NULL
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp "^[string map {[ \\[ . \\.} $stem](\\d+)\$" [$other getName] -> other_size] || $other_size <= $size} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern [$other getName]]} {
          set barred 1
        }
      }
      if {!$barred && ($best eq "NULL" || $other_size < $best_size)} {
        set best $other
        set best_size $other_size
      }
    }
  }
  return $best
}

# Routing the edited nets again moves their loads a little, so the repair aims 5% under the slew limit of the grade,
# and 5% under the capacitance limit of macro outputs.
proc repair_limits {} {
  set block [ord::get_db_block]
  set resized 0
  set buffered 0
  set_max_transition [expr {0.95 * $::env(ECO_MAX_TRANSITION)}] [current_design]
  for {set round 1} {$round <= 4} {incr round} {
    set pins [limit_pins]
    utl::info FLW 964 "limit round $round: [llength $pins] pins over a slew or capacitance limit"
    if {![llength $pins]} {
      break
    }
    set changed 0
    foreach entry [limit_drivers $pins] {
      lassign $entry net driver
      set inst [$driver getInst]
      set master [$inst getMaster]
      set bigger [expr {[$master isBlock] ? "NULL" : [next_size $master]}]
      # The database's own edits keep the parasitics read from the extraction, which the resizer's commands refuse
      # (EST-0104).
      if {$bigger ne "NULL" && $round < 4} {
        $inst swapMaster $bigger
        incr resized
        incr changed
      } elseif {![string match eco_limit_* [$inst getName]]} {
        # a buffer beside the driver, which keeps the net and its loads; the driver gets a new net to the buffer
        # (numbered on from an earlier round's buffers, since odb creates no second cell of one name)
        set index $buffered
        while {[$block findInst eco_limit_$index] ne "NULL" || [$block findNet eco_limit_net_$index] ne "NULL"} {
          incr index
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_limit_$index]
        # It joins the fence of its driver, or of its loads where a macro drives, at the point nearest the driver.
        set box [$driver getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set group [$inst getGroup]
        foreach load [$net getITerms] {
          if {$group eq "NULL" && [$load isInputSignal]} {
            set group [[$load getInst] getGroup]
          }
        }
        if {$group ne "NULL"} {
          $group addInst $buffer
          set fence [lindex [[$group getRegion] getBoundaries] 0]
          set master [$buffer getMaster]
          set x [expr {min(max($x, [$fence xMin]), [$fence xMax] - [$master getWidth])}]
          set y [expr {min(max($y, [$fence yMin]), [$fence yMax] - [$master getHeight])}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set feed [odb::dbNet_create $block eco_limit_net_$index]
        $driver disconnect
        $driver connect $feed
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $net
        incr buffered
        incr changed
      }
    }
    read_corners eco_input
    if {!$changed} {
      break
    }
  }
  set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
  utl::info FLW 966 "limit repair: $resized drivers sized up, $buffered buffers beside drivers"
}

if {$step eq "repair"} {
  set repairs [expr {[env_var_exists_and_non_empty ECO_REPAIRS] ? $::env(ECO_REPAIRS) : "limits sizing hold"}]
  foreach repair $repairs {
    if {$repair ni {limits design sizing buffering hold trunks}} {
      utl::error FLW 993 "ECO_REPAIRS names $repair, which is none of limits, design, sizing, buffering, hold and trunks"
    }
  }
  set started [clock seconds]

  # fillers out, routes in
  remove_fillers
  source [file join [file dirname [info script]] global_route_setup.tcl]
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_corners eco_input
  set before [snapshot $block]

  # slew and capacitance, with the margins of the routing step
  if {"design" in $repairs} {
    repair_design_helper
    read_corners eco_input
    figures "design repair, extracted"
    electrical "design repair, extracted"
  }

  # setup by sizing
  # Sizing keeps every net, so the extracted parasitics stay valid and are read again after each round. The nets
  # that the resizer touches are estimated from the global routes in between, which reads slower.
  if {"sizing" in $repairs} {
    for {set round 1} {$round <= 4} {incr round} {
      set start [slack slow max]
      if {$start >= $::env(ECO_SETUP_MARGIN)} {
        break
      }
      repair_timing_helper -setup -sequence sizeup -skip_last_gasp -setup_margin $::env(ECO_SETUP_MARGIN)
      read_corners eco_input
      figures "setup sizing round $round, extracted"
      if {[slack slow max] < $start + 0.005} {
        break
      }
    }
  }

  # setup by sizing and buffering, then hold
  if {"buffering" in $repairs && [slack slow max] < 0} {
    repair_timing_helper -setup -sequence sizeup,buffer -skip_last_gasp
    figures "setup repair, estimate on edited nets"
  }
  # repair_timing -hold can leave a few endpoints behind (RSZ-0064), which a second pass takes up.
  if {"hold" in $repairs} {
    # A delay cell on a port's net delays every path from the port: in run eco-3a one on idx_valid, for a hold
    # path into the index unit, cost the read-enable paths of bank 3 0.06 ns at sign-off. The ports' own nets are
    # therefore held during hold repair, which then delays the short paths beyond their first cell.
    set port_nets {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend port_nets $net
      }
    }
    set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
    for {set round 1} {$round <= 2 && [slack fast min] < $::env(ECO_HOLD_MARGIN)} {incr round} {
      repair_timing_helper -hold -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
    }
    foreach net $port_nets {
      $net setDoNotTouch 0
    }
    figures "hold repair, estimate on edited nets"
  }

  # The limit repair edits the database directly, after which the resizer's commands refuse the parasitics, so it
  # comes last.
  if {"limits" in $repairs} {
    read_corners eco_input
    repair_limits
    figures "limit repair, extracted and estimated"
    electrical "limit repair, extracted and estimated"
  }

  # new and resized cells
  lassign $before cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
    }
  }
  utl::info FLW 976 "[dict size $changed] new or resized cells"

  # legalize them, first alone, then with their neighbours where they do not fit
  adopt_fenced_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement}]} {
    detailed_placement
  }
  check_placement

  # new routes for the edited nets
  # The global router removes the wire of every net whose cells it saw change, and routes again those whose pins
  # moved to another tile. The others keep their guides, which still cover their pins.
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  set edited [edited_nets $block $before]

  # The trunk pass of the flow's global routing step leaves a few clock trunk nets with Metal2 or Metal3 wires where
  # another trunk's pin zone lies on their way (run trunk-4). Those are routed again by the trunk pass of the routing
  # rounds, with Metal2 and Metal3 kept to zones around their own pins and every other net held.
  if {"trunks" in $repairs} {
    set trunks [trunk_faults $block]
    foreach net $trunks {
      if {![dict exists $edited [$net getName]]} {
        dict set edited [$net getName] trunk
      }
    }
    utl::info FLW 957 "[llength $trunks] clock trunk nets with wires off Metal4 and Metal5 to be routed again"
  }
  dict for {name reason} $edited {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_edited $edited $::env(RESULTS_DIR)/eco_nets.txt

  pin_access_helper
  write_db $::env(RESULTS_DIR)/eco_edited.odb
  utl::info FLW 995 "ECO repair took [expr {[clock seconds] - $started}] s"
  exit
}

# access points for cells that antenna repair added
if {$step eq "access"} {
  pin_access_helper
  write_db $::env(RESULTS_DIR)/eco_edited.odb
  exit
}

set nets_file $::env(RESULTS_DIR)/eco_nets.txt
if {$step eq "route"} {
  set started [clock seconds]
  set edited [read_edited $nets_file]
  set pending $::env(RESULTS_DIR)/eco_pending
  file delete $pending

  # detailed routing with the flow's arguments
  set additional_args ""
  append_env_var additional_args dbProcessNode -db_process_node 1
  append_env_var additional_args OR_SEED -or_seed 1
  append_env_var additional_args OR_K -or_k 1
  append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  # A first round stops early, since router violations against held wires never clear, and the nets behind them
  # are let go for the next round.
  set limited [env_var_exists_and_non_empty ECO_ROUTE_ITERATIONS]
  if {$limited} {
    append additional_args " -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)"
  } else {
    append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  }
  append additional_args " -verbose 1"
  set arguments [expr {
    [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
    [concat $additional_args {-drc_report_iter_step 5}]
  }]
  set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
  file delete $drc_report
  set route_args [concat [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/eco_maze.log] $arguments]

  # The trunk pass routes the trunk nets alone, with Metal2 and Metal3 kept to zones around their pins
  # (flow/trunks.tcl), while every net with wires is held and the other edited nets give up their guides until the
  # next session.
  set trunk_pass [expr {[env_var_exists_and_non_empty ECO_TRUNK_PASS] && $::env(ECO_TRUNK_PASS)}]
  set waiting {}
  if {$trunk_pass} {
    set trunks [dict keys [dict filter $edited value trunk]]
    if {![llength $trunks]} {
      utl::info FLW 958 "no clock trunk net to route again"
      exit
    }
    dict for {name reason} $edited {
      set net [$block findNet $name]
      if {$reason ne "trunk" && $net ne "NULL" && [$net getWire] eq "NULL"} {
        lappend waiting [list $net [take_guides $net]]
      }
    }
    set trunk_list [lmap name $trunks {$block findNet $name}]
    set zone [ord::microns_to_dbu $::env(TRUNK_PIN_ZONE)]
    set keepout [concat [trunk_keepout $trunk_list $zone] \
      [trunk_pin_guard $trunk_list $zone [ord::microns_to_dbu $::env(TRUNK_PIN_GUARD)]]]
    utl::info FLW 959 "trunk pass: [llength $trunks] clock trunk nets, [llength $waiting] edited nets wait"
    foreach name $trunks {
      dict set edited $name routing
    }
  }

  route_edited $edited $route_args

  if {$trunk_pass} {
    foreach obstruction $keepout {
      odb::dbObstruction_destroy $obstruction
    }
    foreach entry $waiting {
      give_guides {*}$entry
    }
    foreach name $trunks {
      dict set edited $name trunk
    }
  }

  # A held wire that blocks an edited net is let go, and its net is routed with the others in the next session. A
  # routed trunk net that is held in the later sessions is let go too, and routes there on every layer.
  set blocking {}
  foreach name [violation_nets $drc_report] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    if {![dict exists $edited $name] || (!$trunk_pass && [dict get $edited $name] eq "trunk")} {
      lappend blocking $net
    }
  }
  if {$trunk_pass} {
    foreach net $blocking {
      dict set edited [$net getName] released
      odb::dbWire_destroy [$net getWire]
    }
    set unrouted {}
    foreach name $trunks {
      if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
      }
    }
    utl::info FLW 989 "trunk pass: [llength $blocking] held nets released, [llength $unrouted] trunk nets unrouted"
    write_edited $edited $nets_file
    write_db $::env(RESULTS_DIR)/eco_edited.odb
    exit
  }
  if {[llength $blocking]} {
    foreach net $blocking {
      dict set edited [$net getName] released
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 994 "[llength $blocking] held nets released after router violations"
  } elseif {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [check_antennas]} {
    # antennas as in the flow's routing step, on the nets that the diodes join
    set state [snapshot $block]
    repair_antennas
    dict for {name reason} [edited_nets $block $state] {
      set net [$block findNet $name]
      # A clock trunk with a diode routes with the other nets, on every layer. After the trunk pass of TRUNK_PASS = 1
      # three such trunks came out open; routed again by a trunk pass in each session, one took a diode a session
      # and its pass ended with a connectivity error (run trunk-4).
      if {![dict exists $edited $name]} {
        dict set edited $name antenna
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set blocking antenna
  } elseif {$limited && [llength [violation_nets $drc_report]]} {
    set blocking iterations
  }
  if {[llength $blocking]} {
    write_edited $edited $nets_file
    write_db $::env(RESULTS_DIR)/eco_edited.odb
    set file [open $pending w]
    puts $file [lindex $blocking 0]
    close $file
    exit
  }

  # fill and supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  utl::info FLW 997 "ECO routing took [expr {[clock seconds] - $started}] s"
} else {
  set drc_report $::env(ECO_DRC_REPORT)
  set nets_file $::env(ECO_NETS)
}

# checks on the result
if {![design_is_routed -verbose]} {
  fail "[file tail $::env(ECO_ODB)] has unrouted nets"
}

if {![file exists $drc_report]} {
  fail "router report $drc_report is missing"
} else {
  set file [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  if {$violations} {
    fail "the router report counts $violations violations ([file tail $drc_report])"
  }
}

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
if {$antenna_nets} {
  fail "$antenna_nets nets break the antenna rule"
}

if {[catch {check_placement} message]} {
  fail "placement is not legal: $message"
}

# wires of the nets that the ECO did not edit, against the input
if {![file exists $nets_file]} {
  fail "list of edited nets $nets_file is missing"
} else {
  set file [open $nets_file]
  set listed {}
  foreach line [split [read $file] \n] {
    if {[llength $line]} {
      dict set listed [lindex $line 0] 1
    }
  }
  close $file

  set input_db [odb::dbDatabase_create]
  odb::read_db $input_db $::env(ECO_INPUT)
  set input_digests [block_digests [[$input_db getChip] getBlock]]
  odb::dbDatabase_destroy $input_db
  set result_digests [block_digests $block]

  set moved {}
  dict for {name digest} $input_digests {
    if {![dict exists $listed $name] && (![dict exists $result_digests $name] ||
        [dict get $result_digests $name] ne $digest)} {
      lappend moved $name
    }
  }
  dict for {name digest} $result_digests {
    if {![dict exists $listed $name] && ![dict exists $input_digests $name]} {
      lappend moved $name
    }
  }
  utl::info FLW 996 "[llength $moved] nets that the ECO did not edit have changed wires; [dict size $listed] edited,\
    [dict size $input_digests] in the input"
  if {[llength $moved]} {
    fail "[llength $moved] nets that the ECO did not edit have changed wires, e.g. [lrange $moved 0 4]"
  }
}

extract_corners eco_result
figures [expr {$step eq "route" ? "result, extracted" : "check, extracted"}]
electrical [expr {$step eq "route" ? "result, extracted" : "check, extracted"}]
# Timing and limits on the extracted result: failures of the check step, and in the routing step the items left
# open for another round of the ECO on its own result (eco_open), while sign-off judges the last one.
set open {}
if {[slack slow max] < 0} {
  lappend open [format "setup slack %.3f ns at the slow corner" [slack slow max]]
}
if {[slack fast min] < 0} {
  lappend open [format "hold slack %.3f ns at the fast corner" [slack fast min]]
}
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
  lappend open "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
set over [macro_limit_pins 1.0]
if {[llength $over]} {
  lappend open "[llength $over] macro outputs over their capacitance limit, e.g. [lindex $over 0]"
}
if {$step eq "route"} {
  set file [open $::env(RESULTS_DIR)/eco_open w]
  foreach item $open {
    puts $file $item
    utl::info FLW 939 "open after this round: $item"
  }
  close $file
} else {
  foreach item $open {
    fail $item
  }
}
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $timing_report
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $timing_report

if {[llength $failures]} {
  utl::error FLW 979 "[llength $failures] ECO checks failed"
}
