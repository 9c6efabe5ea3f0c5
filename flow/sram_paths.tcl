# the four SRAM paths of the routed layout on its extracted parasitics, worst per pin class:
# the read from A_CLK into the capture registers, the stall path to A_MEN, the fill's data and
# address, and the read address through the address select
read_db $::env(FLOW_BUILD)/results/6_final.odb
source $::env(FLOW_DIR)/eco_timing.tcl
eco_load_timing $::env(SRAM_SLOW_SPEF) $::env(SRAM_FAST_SPEF)

set file $::env(SRAM_PATHS_FILE)
sta::redirect_file_begin $file
puts "read: A_DOUT into the capture registers, slow corner"
report_checks -path_delay max -corner slow -through [get_pins -hierarchical */A_DOUT*] -format end -group_path_count 4 -digits 3
foreach pins {A_MEN A_REN A_WEN A_ADDR* A_DIN*} {
    puts "pins $pins, setup at the slow corner and hold at the fast corner"
    report_checks -path_delay max -corner slow -to [get_pins -hierarchical */$pins] -format end -group_path_count 4 -digits 3
    report_checks -path_delay min -corner fast -to [get_pins -hierarchical */$pins] -format end -group_path_count 4 -digits 3
}
puts "worst stall path to A_MEN"
report_checks -path_delay max -corner slow -to [get_pins -hierarchical */A_MEN] -fields {fanout capacitance} -digits 3
puts "worst fill data path to A_DIN"
report_checks -path_delay max -corner slow -to [get_pins -hierarchical */A_DIN*] -fields {fanout capacitance} -digits 3

# the test pins as the layout's constraints leave them
unset_case_analysis [get_ports {test_mode scan_en}]
set ::env(FLOW_SCAN_FREE) 1
read_sdc $::env(PROJECT_SDC)
puts "scan_en against its layout bound"
report_checks -path_delay max -corner slow -from [get_ports scan_en] -format end -group_path_count 4 -digits 3
report_checks -path_delay min -corner fast -from [get_ports scan_en] -format end -group_path_count 4 -digits 3
sta::redirect_file_end
