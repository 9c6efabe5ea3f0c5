# routed clock tree at the slow corner with extracted parasitics; exits 1 on a miss
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
source [file dirname [info script]]/clock_paths.tcl

set insertion_limit 2.7
set skew_limit 0.6
set sram_limit 0.2
set faults {}

# insertion delay and skew from the latency report, OCV derates included
sta::redirect_string_begin
report_clock_latency -digits 3
set text [sta::redirect_string_end]
set clock ""
set seen {}
foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^\s*([0-9.]+)\s+([0-9.]+)\s+latency$} $line -> early late] && ![dict exists $seen $clock]} {
        dict set seen $clock [list $early $late]
    }
}
foreach clock {clk cfg_clk} {
    if {![dict exists $seen $clock]} { error "clock check: no latency line for $clock" }
    lassign [dict get $seen $clock] early late
    set skew [expr {$late - $early}]
    puts [format "clock check: %s insertion %.3f to %.3f ns, skew %.3f ns (limits %.1f and %.1f)" \
        $clock $early $late $skew $insertion_limit $skew_limit]
    if {$late > $insertion_limit} { lappend faults [format "%s insertion %.3f ns" $clock $late] }
    if {$skew > $skew_limit} { lappend faults [format "%s skew %.3f ns" $clock $skew] }
}

# each A_CLK against its capture registers, at nominal delay
foreach bank {0 1 2 3} {
    lassign [read_clock_delays $bank] launch earliest latest count
    set spread [expr {max(abs($launch - $earliest), abs($launch - $latest))}]
    puts [format "clock check: bank %d A_CLK %.3f ns, %d capture registers %.3f to %.3f ns, widest gap %.3f ns (limit %.1f)" \
        $bank $launch $count $earliest $latest $spread $sram_limit]
    if {$spread > $sram_limit} { lappend faults [format "bank %d A_CLK %.3f ns from a capture register" $bank $spread] }
}

foreach fault $faults { puts "clock check: FAIL $fault" }
if {[llength $faults]} { exit 1 }
puts "clock check: PASS"
