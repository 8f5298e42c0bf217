# functional mode

source constraints/grade.tcl

# clk_core
create_clock -name clk_core -period 7.518 [get_ports clk_core]
set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# The high time of clk_core may lie anywhere from 45% to 55% of the period, so the half-cycle paths (at the macro
# inputs) carry another 0.376 ns, 5% of the period, on top of the 0.225 and 0.05.
set_clock_uncertainty -rise_from clk_core -fall_to clk_core -setup 0.601
set_clock_uncertainty -rise_from clk_core -fall_to clk_core -hold 0.426
set_clock_uncertainty -fall_from clk_core -rise_to clk_core -setup 0.601
set_clock_uncertainty -fall_from clk_core -rise_to clk_core -hold 0.426

# reg_clk
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.225 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# test controls
# Both are 0 in functional operation, which holds the clock gates' test enables and the reset bypass off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_period 7.518
set reg_period 40.0
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival reg_clk]

# sample stream
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports smp_ready]

# delay indices
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports {idx_valid idx_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {idx_valid idx_data[*]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports idx_ready]
set_output_delay {*}$core_outside -min 0 [get_ports idx_ready]

# pixels
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports pix_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pix_ready]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pix_valid pix_data[*]}]

# pass-through bus
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports {bus_in_valid bus_in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {bus_in_valid bus_in_data[*]}]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports {bus_out_valid bus_out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {bus_out_valid bus_out_data[*]}]

# register port
set_input_delay {*}$reg_outside -max [expr {0.40 * $reg_period}] [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$reg_outside -max [expr {0.40 * $reg_period}] [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# scan ports
# Chains 0 to 7 run on clk_core and chain 8 on reg_clk. scan_in is only sampled with scan_en high, so it is held
# still here and gets 5% of the period, since its first register takes the falling edge. scan_out carries the last
# register of each chain in every mode and keeps its budget.
set_input_delay {*}$core_outside -max [expr {0.05 * $core_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$reg_outside -max [expr {0.05 * $reg_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -max [expr {0.40 * $reg_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[8]}]

# resets
# Each reset is asserted asynchronously and released through a synchronizer. It is timed from its own clock and
# bounded below.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$reg_outside 0 [get_ports rst_reg_n]

# Both reset inputs are asynchronous to every register that they reach. The bound keeps the wire short, and the
# synchronizers make hold meaningless.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# crossings
# clk_core and reg_clk are asynchronous. Every crossing goes through a two-flop synchronizer or is qualified by one,
# so its data path is bounded by the shorter period instead of being timed, and hold does not apply.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks reg_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk_core]
