source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(CHECK_SDC)
estimate_parasitics -placement

# summary, then the worst paths
set mode [file rootname [file tail $::env(CHECK_SDC)]]
set report [open $::env(REPORTS_DIR)/placed_timing_$mode.txt w]
puts $report "mode $mode, slow corner, placement parasitics, ideal clocks"
puts $report [format "setup wns %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
puts $report [format "setup tns %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
puts $report [format "hold worst slack, fast corner %.3f ns" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
puts $report "max slew violations [sta::max_slew_violation_count]"
puts $report "max capacitance violations [sta::max_capacitance_violation_count]"
close $report
report_checks -corner slow -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end \
  >> $::env(REPORTS_DIR)/placed_timing_$mode.txt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  >> $::env(REPORTS_DIR)/placed_timing_$mode.txt
