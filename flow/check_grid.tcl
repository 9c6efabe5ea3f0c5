# supply grid: connectivity and static drop, fed over the TopMetal1 straps
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(GRID_ODB)
read_sdc $::env(PROJECT_SDC)
source $platform/setRC.tcl
if {[info exists ::env(GRID_SPEF)]} {
    read_spef $::env(GRID_SPEF)
} else {
    estimate_parasitics -placement
}

set limit_pct 3.0
set supply 1.2
set report [open $build/reports/grid.txt w]
set faults 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts $report "$net connectivity FAIL $message"
        incr faults
        continue
    }
    analyze_power_grid -net $net -source_type FULL -voltage_file $build/reports/grid_$net.csv
    # worst drop from the per-pin voltages
    set file [open $build/reports/grid_$net.csv]
    gets $file
    set worst 0.0
    set pins 0
    while {[gets $file line] >= 0} {
        set voltage [lindex [split $line ,] end]
        if {![string is double -strict $voltage]} { error "unparsed line in grid_$net.csv: $line" }
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        set worst [expr {max($worst, $drop)}]
        incr pins
    }
    close $file
    if {$pins == 0} { error "no pin voltages for $net" }
    set pct [expr {100.0 * $worst / $supply}]
    set verdict [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr faults }
    puts $report [format "%s drop %.2f mV %.3f %% of %.2f V over %d pins, limit %.1f %% %s" \
        $net [expr {1000 * $worst}] $pct $supply $pins $limit_pct $verdict]
}
close $report
puts [exec cat $build/reports/grid.txt]
if {$faults} { exit 1 }
