# setup slack of the paths that the 1.3 change alters, before and after the
# edit, at the slow corner with placement estimates; nothing is written
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# the platform's estimates scaled by 1.12, as extraction scales the slow corner
set rules [open $platform/setRC.tcl]
foreach line [split [read $rules] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc -layer $layer -resistance [expr {$resistance * 1.12}] -capacitance [expr {$capacitance * 1.12}]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
        set_wire_rc -$kind -resistance [expr {$resistance * 1.12}] -capacitance [expr {$capacitance * 1.12}]
    }
}
close $rules

proc worst_slack {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} { return INF }
    return [get_property [lindex $paths 0] slack]
}

# the changed paths, by endpoint or by a pin of 1.2 that they pass
proc measure {} {
    set result {}
    dict set result "OVERRUN next state" [worst_slack -to [get_pins [$::overrun getName]/D]]
    dict set result "read_data bit 0" [worst_slack -to [get_pins [$::read_data_0 getName]/D]]
    dict set result "through the start event" [worst_slack -through [get_pins [$::start_gate getName]/Y]]
    dict set result "through the swap" [worst_slack -through [get_pins [$::swap_gate getName]/Y]]
    dict set result "through the set term" [worst_slack -through [get_pins [$::set_gate getName]/Y]]
    dict set result "through the keep term" [worst_slack -through [get_pins [$::keep_gate getName]/Y]]
    return $result
}

estimate_parasitics -placement
set metal_reach_um $::env(METAL_REACH_UM)
set metal_top_layer $::env(METAL_TOP_LAYER)
set metal_query_only 1
source [file join [file dirname [info script]] change.tcl]
set before [measure]
set metal_query_only 0
source [file join [file dirname [info script]] change.tcl]
estimate_parasitics -placement
set after [measure]

dict for {path slack} $before {
    set later [dict get $after $path]
    puts [format "metal what-if: %-26s setup slack %7.3f ns before, %7.3f ns after, %+.3f ns" $path $slack $later \
        [expr {$later - $slack}]]
}
foreach inst $metal_spares {
    puts [format "metal what-if: through %-16s %-16s setup slack %7.3f ns" [$inst getName] [[$inst getMaster] getName] \
        [worst_slack -through [get_pins [$inst getName]/Y]]]
}
puts [format "metal what-if: cluster %s, each spare within %.1f um of what it joins" $cluster $spare_far]

# distance from each spare to the wire of each 1.2 net that it joins, or to
# the other spare or register of a new net
foreach inst $metal_spares {
    set far {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[$net getWire] ne "NULL"} {
            lappend far [format "%s %.1f um from the wire of %s" $pin [metal_wire_distance [metal_centre $inst] $net] [$net getName]]
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [$iterm isOutputSignal] == [$other isOutputSignal]} continue
            lappend far [format "%s %.1f um %s %s" $pin [metal_distance [metal_centre $inst] [metal_centre [$other getInst]]] \
                [expr {[$iterm isOutputSignal] ? "to" : "from"}] [[$other getInst] getName]]
        }
    }
    puts "metal what-if: [$inst getName] [join $far {, }]"
}
