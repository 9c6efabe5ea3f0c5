# the clock gates' test enable and the scan flops' select against the
# layout's bound from scan_en, on a routed database with its extracted
# parasitics; the test pins free, as in the layout's constraints
read_db $::env(CHECK_ODB)
source $::env(FLOW_DIR)/eco_timing.tcl
eco_load_timing $::env(CHECK_SLOW_SPEF) $::env(CHECK_FAST_SPEF)
unset_case_analysis [get_ports {test_mode scan_en}]
set ::env(FLOW_SCAN_FREE) 1
read_sdc $::env(PROJECT_SDC)

# a tighter bound, for the check's own bad case
if {[info exists ::env(SCE_MAX_DELAY)]} {
    set_max_delay $::env(SCE_MAX_DELAY) -from [get_ports scan_en]
}

set gates {}
foreach cell [get_cells -filter {ref_name =~ sg13g2_slgcp_*} *] {
    lappend gates [get_pins -of_objects $cell -filter {lib_pin_name == SCE}]
}
puts "sce: [llength $gates] clock gate SCE pins"
if {[llength $gates] != 60} { error "sce: [llength $gates] clock gate SCE pins, expected 60" }
set failed 0
foreach corner {slow fast} delay {max min} {
    set latest ""
    set worst ""
    set untimed 0
    foreach pin $gates {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner -to $pin -group_path_count 1] 0]
        if {$path eq ""} {
            incr untimed
            continue
        }
        set arrival [get_property $path arrival]
        set slack [get_property $path slack]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
            set latest_start [get_full_name [get_property $path startpoint]]
        }
        if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_pin [get_full_name $pin] }
    }
    if {$untimed} {
        puts "sce: gates, $corner corner, $delay delay: $untimed of [llength $gates] SCE pins untimed"
        set failed 1
    } else {
        puts [format "sce: gates, %s corner, %s delay: latest arrival %.3f ns at %s from %s, worst slack %.3f ns at %s" \
            $corner $delay $latest $latest_pin $latest_start $worst $worst_pin]
        if {$worst < 0} { set failed 1 }
    }
    set all [lindex [find_timing_paths -path_delay $delay -corner $corner -from [get_ports scan_en] -group_path_count 1] 0]
    if {$all eq ""} { error "sce: no path from scan_en at the $corner corner" }
    set all_slack [get_property $all slack]
    puts [format "sce: every endpoint of scan_en, %s corner, %s delay: worst slack %.3f ns at %s" \
        $corner $delay $all_slack [get_full_name [get_property $all endpoint]]]
    if {$all_slack < 0} { set failed 1 }
}
if {$failed} { error "sce: FAIL, a path from scan_en misses its bound" }
puts "sce: PASS"
