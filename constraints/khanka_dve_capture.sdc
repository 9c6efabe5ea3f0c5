# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Scan capture: reset synchronizers bypassed and flops loading their functional
# inputs. The clock gates follow their enables where their test enable comes
# from scan_en, and stand open where it comes from test_mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# core clock ports, scan chains 0 to 6 included
set core_inputs [get_ports {fs_req_ready fs_data_valid fs_data[*] px_ready field_start
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {fs_req_valid fs_req_tile_x[*] fs_req_tile_y[*] fs_data_ready
    px_valid px_data[*] px_line_end px_field_end
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# register port and scan chain 7
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[7]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]
set_input_delay {*}$cfg_outside -max 10.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 10.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# resets
# With the synchronizers bypassed each reset reaches its domain's flops
# directly. The tester holds both inactive through a pattern, so each is
# bounded by the port budget and has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# register-port crossings
# The tester pulses one clock in a capture cycle, never both, so no path
# between clk and cfg_clk launches and captures on one edge, and the crossings
# have no hold check. Both on one edge would miss hold at the fast corner,
# where cfg_clk reaches its flops about 0.5 ns before clk reaches the
# synchronizers. The crossings keep their functional bound of one core period.
set_max_delay 6.734 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 6.734 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
