# Sign-off extracts about 12% more capacitance at the slow corner than the estimates from global routing, and the
# macro read data nets of an earlier pass came out 0.18 ns over the slew limit. The repair after global routing
# therefore aims below the limits. Placement keeps the plain limits, since the margins there added 5% of buffers,
# which the fenced bands could not hold.
set ::env(SLEW_MARGIN) 25
set ::env(CAP_MARGIN) 15
source [file join [file dirname [info script]] antenna_hold.tcl]
