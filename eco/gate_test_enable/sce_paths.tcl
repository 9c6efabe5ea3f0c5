# the clock gates' test enable against the layout's bound from scan_en, on a
# routed database with its extracted parasitics; the test pins free, as in the
# layout's constraints
read_db $::env(CHECK_ODB)
source $::env(FLOW_DIR)/eco_timing.tcl
eco_load_timing $::env(CHECK_SLOW_SPEF) $::env(CHECK_FAST_SPEF)
unset_case_analysis [get_ports {test_mode scan_en}]
set ::env(FLOW_SCAN_FREE) 1
read_sdc $::env(PROJECT_SDC)

set gates [get_pins -hierarchical */u_cell/SCE]
puts "sce: [llength $gates] SCE pins"
foreach corner {slow fast} delay {max min} {
    set latest ""
    set worst ""
    foreach pin $gates {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner -to $pin -group_path_count 1] 0]
        if {$path eq ""} { error "sce: no path to [get_full_name $pin] at the $corner corner" }
        set start [get_full_name [get_property $path startpoint]]
        set arrival [get_property $path arrival]
        set slack [get_property $path slack]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival; set latest_pin [get_full_name $pin]; set latest_start $start }
        if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_pin [get_full_name $pin] }
    }
    puts [format "sce: %s corner, %s delay: latest arrival %.3f ns at %s from %s, worst slack %.3f ns at %s" \
        $corner $delay $latest $latest_pin $latest_start $worst $worst_pin]
}
