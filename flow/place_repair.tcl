source [file join [file dirname [info script]] bands.tcl]
source [file join [file dirname [info script]] buffers.tcl]

# Setup repair on the legal placement, then legalization of the changed cells alone.
global_connect
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp -sequence $::env(PLACE_REPAIR_SEQUENCE)

# rebuffer chains, then sizing alone for what remains
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *rebuffer* [$inst getName]]} {
    lappend candidates $inst
  }
}
set removed [remove_buffer_chains $candidates]
utl::info FLW 950 "$removed chained repair buffers removed"
if {$removed} {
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

# spares stay where they were legalized
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIXED
  }
}
