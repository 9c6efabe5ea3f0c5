# placed timing at the slow corner
set build $::env(FLOW_BUILD)
set reports $build/reports
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set stage 3_place
set prefix place
if {[info exists ::env(PLACE_STAGE)]} {
    set stage $::env(PLACE_STAGE)
    set prefix $::env(PLACE_REPORT)
}
read_db $build/results/$stage.odb
read_sdc $::env(PROJECT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 3 > $reports/${prefix}_worst_slack.txt
report_tns -digits 3 >> $reports/${prefix}_worst_slack.txt
report_worst_slack -min -digits 3 >> $reports/${prefix}_worst_slack.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout capacitance slew} \
    -digits 3 > $reports/${prefix}_worst_paths.txt

# stall: tag registers to the SRAMs' read enables and to the fold-stage clock-gate enables
set tags [get_cells {u_cache_ctrl.tag_value* u_cache_ctrl.tag_valid*}]
report_checks -path_delay max -from $tags -to [get_pins -hierarchical */A_MEN] -group_path_count 4 -endpoint_path_count 1 \
    -fields {fanout capacitance} -digits 3 > $reports/${prefix}_stall_a_men.txt
report_checks -path_delay max -to [get_pins -hierarchical */A_MEN] -group_path_count 4 -endpoint_path_count 1 \
    -fields {fanout capacitance} -digits 3 >> $reports/${prefix}_stall_a_men.txt
set gates [get_pins {u_fold_unit.gen_stage*.u_stage.u_cg_stage.u_cell/GATE u_fold_unit.u_cg_entry.u_cell/GATE}]
report_checks -path_delay max -from $tags -to $gates -group_path_count 8 -endpoint_path_count 1 \
    -fields {fanout capacitance} -digits 3 > $reports/${prefix}_stall_clock_gates.txt

# distance of each fold-stage clock gate from the tag registers' centre
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sum_x 0.0
set sum_y 0.0
foreach cell $tags {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set sum_x [expr {$sum_x + [$box xMin]}]
    set sum_y [expr {$sum_y + [$box yMin]}]
}
set tag_x [expr {$sum_x / [llength $tags] / $dbu}]
set tag_y [expr {$sum_y / [llength $tags] / $dbu}]
set file [open $reports/${prefix}_stall_clock_gates.txt a]
puts $file [format "\ntag registers' centre %.1f %.1f um" $tag_x $tag_y]
foreach pin $gates {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] / double($dbu) - $tag_x) + abs([$box yMin] / double($dbu) - $tag_y)}]
    set slack [get_property $pin slack_max]
    puts $file [format "%-60s %7.1f um  slack %s" [get_full_name $pin] $distance $slack]
}
close $file

# SRAM read: A_DOUT into the capture registers
report_checks -path_delay max -through [get_pins -hierarchical */A_DOUT*] -group_path_count 8 -endpoint_path_count 1 \
    -fields {capacitance slew} -digits 3 > $reports/${prefix}_sram_read.txt
