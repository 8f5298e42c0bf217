# Sign-off extracts about 12% more capacitance at the slow corner than the estimates from global routing, and the
# macro read data nets of an earlier pass came out 0.18 ns over the slew limit. The repair after global routing
# therefore aims below the limits. Placement keeps the plain limits, since the margins there added 5% of buffers,
# which the fenced bands could not hold.
set ::env(SLEW_MARGIN) 25
set ::env(CAP_MARGIN) 15

# Write data and bus nets run up to 0.9 mm from one repeater to loads in several banks, and their routed wire came
# out near 0.44 pF where the global routes promised under the margin. The repair after global routing therefore
# also breaks every wire longer than 500 um.
proc repair_design_helper {} {
  log_cmd repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
    -max_wire_length 500 -match_cell_footprint
}
