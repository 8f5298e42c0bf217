source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] ties.tcl]

# cells that timing-driven placement added join the supplies
global_connect
