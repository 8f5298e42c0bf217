source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] bands.tcl]

read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set step [expr {[env_var_exists_and_non_empty ECO_STEP] ? $::env(ECO_STEP) : "repair"}]
if {$step ni {extract repair check}} {
  utl::error FLW 969 "ECO_STEP is $step instead of extract, repair or check"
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

proc electrical {stage} {
  set report [open $::timing_report a]
  puts $report [format "%-48s %d slew, %d capacitance violations" $stage [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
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

# The input is extracted in a session of its own. Extraction reorders the wires in the database, and the router
# misreads any reordered wire that it is given to keep.
if {$step eq "extract"} {
  if {![design_is_routed]} {
    utl::error FLW 972 "$::env(ECO_ODB) is not routed"
  }
  global_route -start_incremental
  estimate_parasitics -global_routing
  figures "input, global-route estimate"
  extract_corners eco_input
  figures "input, extracted"
  electrical "input, extracted"
  exit
}

if {$step eq "repair"} {
  # fillers out, routes in
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_corners eco_input

  # masters before the edits
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # slew and capacitance, with the margins of the routing step
  source [file join [file dirname [info script]] global_route_setup.tcl]
  repair_design_helper
  read_corners eco_input
  figures "design repair, extracted"
  electrical "design repair, extracted"

  # setup by sizing
  # Sizing keeps every net, so the extracted parasitics stay valid and are read again after each round. The nets
  # that the resizer touches are estimated from the global routes in between, which reads slower.
  for {set round 1} {$round <= 4} {incr round} {
    set start [slack slow max]
    if {$start >= 0} {
      break
    }
    repair_timing_helper -setup -sequence sizeup -skip_last_gasp
    read_corners eco_input
    figures "setup sizing round $round, extracted"
    if {[slack slow max] < $start + 0.005} {
      break
    }
  }

  # setup by sizing and buffering, then hold
  if {[slack slow max] < 0} {
    repair_timing_helper -setup -sequence sizeup,buffer -skip_last_gasp
  }
  figures "setup repair, estimate on edited nets"
  # repair_timing -hold can leave a few endpoints behind (RSZ-0064), which a second pass takes up.
  for {set round 1} {$round <= 2 && [slack fast min] < $::env(HOLD_SLACK_MARGIN)} {incr round} {
    repair_timing_helper -hold
  }
  figures "hold repair, estimate on edited nets"

  # new and resized cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
    }
  }
  utl::info FLW 976 "[dict size $changed] new or resized cells"

  # legalize them, first alone, then with their neighbours where they do not fit
  # Every net is routed again below, so moving a neighbour costs no more than moving the edited cell.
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

  # rerouting
  # The router reads the wires that it keeps back wrongly. Those of the clock trunks, which have a non-default
  # rule, get the wrong widths and spacing errors that are never cleared, and after extraction those on off-grid
  # macro and port pins read as non-orthogonal (DRT-1010). Kept wires beside a new hold buffer also left Metal2
  # shorts that no reroute of the two nets cleared. Every wire is therefore removed, and the whole block is routed
  # again from its guides, which are the flow's own for every net that the edits left alone.
  set count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  utl::info FLW 977 "wires of $count nets removed"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

  # detailed routing with the flow's arguments
  set additional_args ""
  append_env_var additional_args dbProcessNode -db_process_node 1
  append_env_var additional_args OR_SEED -or_seed 1
  append_env_var additional_args OR_K -or_k 1
  append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append additional_args " -verbose 1"
  set arguments [expr {
    [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
    [concat $additional_args {-drc_report_iter_step 5}]
  }]
  set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
  file delete $drc_report
  set route_args [concat [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/eco_maze.log] $arguments]

  log_cmd detailed_route {*}$route_args

  # antennas as in the flow's routing step
  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set iterations 1
    if {[repair_antennas]} {
      detailed_route {*}$route_args
    }
    while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      detailed_route {*}$route_args
      incr iterations
    }
  }

  # fill and supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  estimate_parasitics -global_routing
  figures "result, global-route estimate"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
  set drc_report $::env(ECO_DRC_REPORT)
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

extract_corners eco_result
figures [expr {$step eq "repair" ? "result, extracted" : "check, extracted"}]
electrical [expr {$step eq "repair" ? "result, extracted" : "check, extracted"}]
if {[slack slow max] < 0} {
  fail [format "setup slack %.3f ns at the slow corner" [slack slow max]]
}
if {[slack fast min] < 0} {
  fail [format "hold slack %.3f ns at the fast corner" [slack fast min]]
}
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $timing_report
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $timing_report

if {[llength $failures]} {
  utl::error FLW 979 "[llength $failures] ECO checks failed"
}
