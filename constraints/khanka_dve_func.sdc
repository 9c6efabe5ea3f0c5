# clocks
create_clock -name clk -period 6.734 [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Functional operation holds the test pins at 0. The layout flow sets
# FLOW_SCAN_FREE to leave them free, so that shift paths get hold repair too.
if {![info exists ::env(FLOW_SCAN_FREE)] || !$::env(FLOW_SCAN_FREE)} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# frame-store fill port
set fill_inputs [get_ports {fs_req_ready fs_data_valid fs_data[*]}]
set fill_outputs [get_ports {fs_req_valid fs_req_tile_x[*] fs_req_tile_y[*] fs_data_ready}]
set_input_delay {*}$core_outside -max 3.9 $fill_inputs
set_input_delay {*}$core_outside -min 0.0 $fill_inputs
set_output_delay {*}$core_outside -max 3.9 $fill_outputs
set_output_delay {*}$core_outside -min 0.0 $fill_outputs

# pixel output and field start
set keyer_inputs [get_ports {px_ready field_start}]
set keyer_outputs [get_ports {px_valid px_data[*] px_line_end px_field_end}]
set_input_delay {*}$core_outside -max 2.9 $keyer_inputs
set_input_delay {*}$core_outside -min 0.0 $keyer_inputs
set_output_delay {*}$core_outside -max 2.9 $keyer_outputs
set_output_delay {*}$core_outside -min 0.0 $keyer_outputs

# register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 9.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 9.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# scan ports, chain 7 on cfg_clk
# They carry nothing in functional operation, but keep the keyer's budget so
# that the chain ends stay timed in every mode.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2.9 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2.9 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 9.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 9.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]

# In the layout flow the test pins are free, so that shift paths are timed
# there and get hold repair. Sign-off holds both pins by case analysis in each
# of its modes, so no timed mode has a path from them, and these lines bound
# them in the layout alone. test_mode is static for a whole test and gets no
# setup check. scan_en changes between shift and capture at the tester's rate:
# its tree to every scan flop's select is bounded by the shift period (40 ns)
# less the 10 ns input budget that the shift constraints give the core inputs,
# so it counts from an arrival of 0 at the pin. A bound of 30 ns, not the
# functional period, keeps setup repair from putting inverters on its net.
if {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE)} {
    set_input_delay {*}$core_outside -max 2.9 [get_ports test_mode]
    set_input_delay {*}$core_outside -min 0.0 [get_ports test_mode]
    set_false_path -setup -from [get_ports test_mode]
    set_input_delay {*}$core_outside -max 0.0 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
    set_max_delay 30.0 -from [get_ports scan_en]
}

# resets
# Assertion is asynchronous and release passes a two-flop synchronizer, so
# each reset input is bounded to one period of its own clock and has no hold check.
set_max_delay 6.734 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# register-port crossings
# Request and acknowledge pass two-flop synchronizers, and the held address,
# data and read data are stable before the synchronized signal that qualifies
# them. One core period bounds every crossing in both directions, which is
# shorter than either synchronizer's two cycles, and hold is not checked.
set_max_delay 6.734 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 6.734 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
