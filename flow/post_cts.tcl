# Port budgets count from the mean clock arrival, which exists only once the tree is built, so the constraints are
# read again here and timing is repaired after that instead of inside the tree step.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# branch latencies of the builder's tree
if {$::env(CLOCK_TREE) ne "designed"} {
  set ::balance_steps "gate leaf skew"
  if {[info exists ::env(CLOCK_BALANCE)]} {
    set ::balance_steps $::env(CLOCK_BALANCE)
  }
  source [file join [file dirname [info script]] clock_balance.tcl]
} else {
  source [file join [file dirname [info script]] clock_tree_balance.tcl]
}

# clock trunks at the grade's width, on Metal4 and Metal5
source $::env(GRADE_TCL)
set trunks [grade_clock_trunks]
utl::info FLW 960 "[llength $trunks] clock trunk nets carry the double-width rule"

repair_timing_helper

# clock and repair buffers join the supplies
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
