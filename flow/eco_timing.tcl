# both corners with the extracted parasitics of the database in hand
proc eco_load_timing {slow_spef fast_spef} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
    define_corners slow fast
    read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT_SDC)
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    source $::env(FLOW_DIR)/fast_rc.tcl

    # Nets that a repair changes lose their extracted values, and are then
    # estimated from placement rather than by the library's wire-load model.
    estimate_parasitics -placement
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
}

# worst slacks by corner, the SRAM inputs' hold and the electrical misses
proc eco_report {file title} {
    set sram_inputs [get_pins -hierarchical {*/A_DIN* */A_ADDR* */A_BM* */A_MEN */A_WEN */A_REN}]
    sta::redirect_file_begin $file
    puts $title
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay min -corner fast -to $sram_inputs -format end -group_path_count 5 -digits 3
    # the one clock pin against the stall path, the fill's address and data, and the read address
    foreach pins {A_MEN A_REN A_WEN A_ADDR* A_DIN*} {
        puts "sram pins $pins"
        report_checks -path_delay min -corner fast -to [get_pins -hierarchical */$pins] -format end -group_path_count 1 -digits 3
        report_checks -path_delay max -corner slow -to [get_pins -hierarchical */$pins] -format end -group_path_count 1 -digits 3
    }
    foreach corner {slow fast} {
        report_checks -path_delay max -corner $corner -format end -group_path_count 3 -digits 3
        report_checks -path_delay min -corner $corner -format end -group_path_count 3 -digits 3
    }
    sta::redirect_file_end
}
