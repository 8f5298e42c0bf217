source [file join [file dirname [info script]] bands.tcl]

# Setup repair on the legal placement, then legalization of the changed cells alone.
global_connect
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp -sequence $::env(PLACE_REPAIR_SEQUENCE)

# rebuffer chains
# Buffering strings dozens of single-load buffers along a side path, which later turns critical. Every buffer
# that drives or is driven by another such buffer is taken out again, and sizing alone repairs what remains.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *rebuffer* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
    lappend chained [$inst getName] [[lindex $loads 0] getName]
  }
}
set chained [lsort -unique $chained]
utl::info FLW 950 "[llength $chained] chained repair buffers removed"
if {[llength $chained]} {
  # remove_buffers strips every buffer when a name matches nothing, so each one is looked up first
  set found [get_cells -quiet $chained]
  if {[llength $found] != [llength $chained]} {
    utl::error FLW 951 "found [llength $found] of the [llength $chained] chained repair buffers"
  }
  set before [llength [[ord::get_db_block] getInsts]]
  remove_buffers {*}$found
  set removed [expr {$before - [llength [[ord::get_db_block] getInsts]]}]
  if {$removed != [llength $chained]} {
    utl::error FLW 952 "removed $removed buffers instead of the [llength $chained] chained ones"
  }
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_last_gasp -sequence unbuffer,sizeup,swap
}

# slew and capacitance, which the moves above can leave behind
repair_design_helper

adopt_fenced_cells
global_connect
detailed_placement
optimize_mirroring
check_placement
