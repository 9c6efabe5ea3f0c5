# delay that a spare adds in front of a register's D pin, by kit cell and
# distance, at the slow corner with placement estimates; nothing is written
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# data input of each kind, and the other inputs at their non-controlling level
set kinds {
    sg13g2_inv_1 A {} sg13g2_buf_2 A {} sg13g2_buf_8 A {}
    sg13g2_nand2_1 A {B hi} sg13g2_nor2_1 A {B lo} sg13g2_nand3_1 A {B hi C hi} sg13g2_nor3_1 A {B lo C lo}
    sg13g2_a21oi_1 A1 {A2 hi B1 lo} sg13g2_o21ai_1 A1 {A2 lo B1 hi}
    sg13g2_xor2_1 A {B lo} sg13g2_xnor2_1 A {B hi} sg13g2_mux2_1 A0 {A1 lo S lo}
}
set distances {40 80 120 165}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} { lappend spares [list $inst [[$inst getMaster] getName] [centre $inst]] }
}

# targets: in each unit, the register with the least D slack at or above the threshold
estimate_parasitics -placement
set threshold $::env(SLACK_THRESHOLD)
set targets {}
foreach unit {u_cfg_regs u_cache_ctrl u_addr_gen u_fold_unit u_resampler u_out_buf} {
    set best {}
    foreach inst [$block getInsts] {
        if {![string match "${unit}.*" [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set slack [get_property [sta::db_to_sta_pin [$inst findITerm D]] slack_max]
        if {$slack ne "INF" && $slack >= $threshold && ($best eq "" || $slack < [lindex $best 1])} { set best [list $inst $slack] }
    }
    if {$best eq ""} { error "spare what-if: no register of $unit at or above $threshold ns" }
    lappend targets {*}$best
}

# each spare in turn between the D net and the D pin
set count 0
foreach {target before} $targets {
    set d_term [$target findITerm D]
    set d_net [$d_term getNet]
    set at [centre $target]
    set driver_at $at
    foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver_at [centre [$iterm getInst]] }
    }
    puts [format "spare what-if: target %s, D slack %.3f ns" [$target getName] $before]
    foreach {kind data others} $kinds {
        foreach distance $distances {
            set pick {}
            foreach spare $spares {
                lassign $spare inst master place
                if {$master ne $kind} continue
                set gap [expr {abs([manhattan $place $at] - $distance)}]
                if {$pick eq "" || $gap < [lindex $pick 1]} { set pick [list $inst $gap [manhattan $place $at]] }
            }
            lassign $pick spare gap actual
            regexp {^spare_(c\d+)_} [$spare getName] -> cluster
            $spare setDoNotTouch 0
            $target setDoNotTouch 0
            $d_net setDoNotTouch 0
            foreach level {lo hi} { [$block findNet spare_${cluster}_$level] setDoNotTouch 0 }
            set saved {}
            foreach pin [concat $data [dict keys $others]] {
                set iterm [$spare findITerm $pin]
                lappend saved $iterm [$iterm getNet]
                [$iterm getNet] setDoNotTouch 0
                $iterm disconnect
            }
            [$spare findITerm $data] connect $d_net
            dict for {pin level} $others { [$spare findITerm $pin] connect [$block findNet spare_${cluster}_$level] }
            set out_net [odb::dbNet_create $block spare_whatif_[incr count]]
            set out_term [lindex [lmap iterm [$spare getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
            $out_term connect $out_net
            $d_term disconnect
            $d_term connect $out_net
            estimate_parasitics -placement
            set after [get_property [sta::db_to_sta_pin $d_term] slack_max]
            puts [format "spare what-if: %-44s %-16s %-14s load %6.1f um  driver %6.1f um  added %.3f ns" \
                [$target getName] $kind [$spare getName] $actual [manhattan [centre $spare] $driver_at] [expr {$before - $after}]]

            # undo
            $d_term disconnect
            $d_term connect $d_net
            $out_term disconnect
            odb::dbNet_destroy $out_net
            foreach {iterm net} $saved {
                $iterm disconnect
                $iterm connect $net
            }
        }
    }
}
