# port budgets now count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
source $::env(FLOW_DIR)/fast_rc.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_paths.tcl
source $::env(FLOW_DIR)/stall_nets.tcl

# Each SRAM's A_CLK hangs on the free tree, its capture registers behind a
# clock gate, so A_CLK gets buffers until it is at most 0.1 ns ahead of the
# latest of them. Against the earliest, as in 2.0, routing left bank 0 at
# 0.204 ns from its latest register, over the clock check's 0.2 ns.
set buffer_count 0
foreach bank {0 1 2 3} {
    set pin u_tile_ram.u_bank$bank.u_macro/A_CLK
    for {set step 0} {$step < 6} {incr step} {
        lassign [read_clock_delays $bank] launch earliest capture
        if {$capture - $launch <= 0.1} break
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pin] \
            -buffer_name sram_clock_delay_$bank -net_name sram_clock_delay_$bank
        estimate_parasitics -placement
        incr buffer_count
    }
    puts [format "sram clock: bank %d A_CLK %.3f ns, capture registers %.3f ns" $bank $launch $capture]
}
puts "sram clock: $buffer_count buffers before A_CLK"
read_sdc $::env(PROJECT_SDC)

# setup first, with the stall path free to be sized and buffered
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint

# Hold repair may pad the SRAM data and address pins but never the stall path.
# The nets stay held, since the repair after global routing pads hold too.
set held 0
foreach net [stall_nets] {
    $net setDoNotTouch 1
    incr held
}
puts "stall path: $held nets held from hold repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# post-tree reports
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 3 > $reports/cts_slack.txt
report_tns -digits 3 >> $reports/cts_slack.txt
report_worst_slack -min -digits 3 >> $reports/cts_slack.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 > $reports/cts_hold.txt
report_checks -path_delay max -to [get_pins -hierarchical */A_MEN] -group_path_count 4 -endpoint_path_count 1 \
    -fields {fanout capacitance} -digits 3 > $reports/cts_stall.txt
report_checks -path_delay max -to [get_pins -hierarchical */GATE] -group_path_count 11 -endpoint_path_count 1 \
    -fields {fanout capacitance} -digits 3 >> $reports/cts_stall.txt
report_checks -path_delay min -to [get_pins -hierarchical */A_MEN] -group_path_count 4 -endpoint_path_count 1 \
    -digits 3 >> $reports/cts_stall.txt

set cells [stall_delay_cells]
if {[llength $cells]} {
    foreach cell $cells { puts "stall path: delay cell $cell" }
    error "hold repair put [llength $cells] delay cells on the stall path"
}
puts "stall path: no delay cells"
