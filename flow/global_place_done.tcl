source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] bands.tcl]

# cells that timing-driven placement added join the supplies and the fences they stand in
global_connect
adopt_fenced_cells

# spare cells, off the scan chains
if {$::env(SPARES)} {
  source [file join [file dirname [info script]] spares.tcl]
}
