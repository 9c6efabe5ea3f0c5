# setup slack by unit at the slow corner, for the reach of the spare cells
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set threshold $::env(SLACK_THRESHOLD)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set listing [open $::env(SLACK_FILE) w]

# worst slack into and out of each unit's flip-flops
foreach unit {u_cfg_regs u_cfg_port u_cache_ctrl u_addr_gen u_tap_gen u_tile_ram u_fold_unit u_resampler u_out_buf} {
    set flops 0
    set below 0
    set worst_d INF
    set worst_q INF
    foreach inst [get_cells -hierarchical "${unit}.*"] {
        if {![string match "sg13g2_sdf*" [get_property $inst ref_name]]} continue
        incr flops
        set d_slack [get_property [get_pins -of_objects $inst -filter "lib_pin_name==D"] slack_max]
        if {$d_slack ne "INF" && ($worst_d eq "INF" || $d_slack < $worst_d)} { set worst_d $d_slack }
        set q_slack [get_property [get_pins -of_objects $inst -filter "lib_pin_name==Q"] slack_max]
        if {$q_slack ne "INF" && ($worst_q eq "INF" || $q_slack < $worst_q)} { set worst_q $q_slack }
        if {($d_slack ne "INF" && $d_slack < $threshold) || ($q_slack ne "INF" && $q_slack < $threshold)} { incr below }
        set box [[sta::sta_to_db_inst $inst] getBBox]
        puts $listing [format "%s %s %s %s %.2f %.2f" $unit [get_full_name $inst] $d_slack $q_slack \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    puts [format "unit %-13s flops %5d  worst D %6.3f  worst Q %6.3f  D or Q below %.2f ns %4d" \
        $unit $flops $worst_d $worst_q $threshold $below]
}

close $listing

# output ports
foreach pattern {px_* cfg_rdata* cfg_ack fs_*} {
    set worst INF
    foreach port [get_ports $pattern -filter "direction==output"] {
        set slack [get_property $port slack_max]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
    }
    puts [format "ports %-12s worst %6.3f" $pattern $worst]
}
