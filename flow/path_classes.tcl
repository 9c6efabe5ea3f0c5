# Failing and near-failing setup paths of the functional mode at the slow
# corner, one worst path per endpoint, written as JSON for flow/path_classes.py.
#   CLASS_STAGE    stage database in results/ (3_place, 4_cts, 5_1_grt, 6_final)
#   CLASS_MARGIN   endpoints with a slack below this many ns are listed
#   CLASS_OUT      the JSON file
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set stage $::env(CLASS_STAGE)
read_db $build/results/$stage.odb
# after the tree, port budgets count from the mean clock arrival at the registers
if {![string match 3_* $stage]} { set ::clock_tree_built 1 }
read_sdc $::env(PROJECT_SDC)
source $platform/setRC.tcl
switch -glob -- $stage {
    3_* { estimate_parasitics -placement }
    4_* { set_propagated_clock [all_clocks]; estimate_parasitics -placement }
    5_1_* { set_propagated_clock [all_clocks]; estimate_parasitics -global_routing }
    default { set_propagated_clock [all_clocks]; read_spef $build/results/6_final.spef }
}
report_checks -path_delay max -path_group clk -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(CLASS_MARGIN) -format json > $::env(CLASS_OUT)
report_worst_slack -max -digits 3
report_tns -digits 3
