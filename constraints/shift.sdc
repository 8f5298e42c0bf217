# scan shift mode

source constraints/grade.tcl

# clocks
# Both clocks shift at 25 MHz.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The falling-edge registers that lead the clk_core chains hand over to rising-edge ones in half a cycle, and the
# high time of clk_core may lie anywhere from 45% to 55% of the period, so those paths carry another 2 ns.
set_clock_uncertainty -rise_from clk_core -fall_to clk_core -setup 2.225
set_clock_uncertainty -rise_from clk_core -fall_to clk_core -hold 2.05
set_clock_uncertainty -fall_from clk_core -rise_to clk_core -setup 2.225
set_clock_uncertainty -fall_from clk_core -rise_to clk_core -hold 2.05

# test controls
# Shift selects the scan input of every register, opens the clock gates and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set shift_period 40.0
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival reg_clk]

# scan chains
set_input_delay {*}$core_outside -max [expr {0.40 * $shift_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $shift_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$reg_outside -max [expr {0.40 * $shift_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -max [expr {0.40 * $shift_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[8]}]

# functional ports on clk_core
set core_inputs [get_ports {smp_valid smp_data[*] idx_valid idx_data[*] pix_ready bus_in_valid bus_in_data[*]}]
set core_outputs [get_ports {smp_ready idx_ready pix_valid pix_data[*] bus_out_valid bus_out_data[*]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $shift_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $shift_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register port
set_input_delay {*}$reg_outside -max [expr {0.40 * $shift_period}] [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$reg_outside -max [expr {0.40 * $shift_period}] [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# resets
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$reg_outside 0 [get_ports rst_reg_n]

# With test_mode high the reset inputs reach the registers directly, and they stay asynchronous to both clocks.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# crossings
# The clocks stay asynchronous in shift. Functional crossings keep the same bound as in func, and hold does not apply.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks reg_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk_core]
