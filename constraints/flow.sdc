# functional mode as the flow reads it

source constraints/func.sdc

# test controls
# The flow leaves scan_en and test_mode free, so that the scan enable gets its buffer tree and the shift paths between
# neighbouring scan registers get hold repair. Sign-off holds them in each mode by case analysis. Both are static
# in functional operation, so they arrive with the clock edge and only their own wires are timed.
unset_case_analysis [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside 0 [get_ports {test_mode scan_en}]
