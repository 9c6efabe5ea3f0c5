# the block's Liberty at one corner against the flat routed netlist; exits 1 on a mismatch
set corner $::env(VIEW_CORNER)
set view_file $::env(VIEW_LIB)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]

# A figure passes within 0.5% of the view's value or 5 ps, whichever is larger.
# On the hand-off views the table lookup at the 20 fF load differed from the
# flat timing by up to 4 ps, and the antenna diodes, which the routed netlist
# leaves out, moved the input checks by up to 2 ps.
set tolerance_share 0.005
set tolerance_floor 0.005

# the view is read at the session's own port conditions: ideal input edges and this load
set output_load 0.020

foreach input [list $view_file $::env(VIEW_NETLIST) $::env(VIEW_SDC) $::env(VIEW_SPEF)] {
    if {![file readable $input]} {
        puts "view check: FAIL $corner missing file $input"
        exit 1
    }
}

# Liberty reading
# Only the groups and attributes that the timing-view writer puts out are
# known, so that anything else stops the check instead of being passed over.
proc numbers {text} {
    lmap value [split [string map {\" "" " " ""} $text] ,] { expr {double($value)} }
}

proc read_view {path} {
    set templates {}
    set pins {}
    set stack {}
    set pin ""
    set rows ""
    set row_pattern {^"[-+0-9.eE,]+"(,\\|\);)$}
    set number 0
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        incr number
        set text [string trim $line]
        if {$rows ne "" && [regexp $row_pattern $text]} {
            append rows $text
        } elseif {$rows ne ""} {
            close $handle
            error "unparsed line $number of $path: $text"
        } elseif {$text eq "" || [regexp {^/\*.*\*/$} $text]} {
            continue
        } elseif {$text eq "\}"} {
            switch -- [lindex $stack end] {
                timing { dict set pins $pin arcs [linsert [dict get $pins $pin arcs] end $arc] }
                template { dict set templates $template $shape }
            }
            set stack [lrange $stack 0 end-1]
            continue
        } elseif {[regexp {^library \(\w+\) \{$} $text]} {
            lappend stack library
            continue
        } elseif {[regexp {^lu_table_template\((\w+)\) \{$} $text -> template]} {
            set shape {}
            lappend stack template
            continue
        } elseif {[lindex $stack end] eq "template" && [regexp {^(variable_[12]) : (\w+);$} $text -> key value]} {
            dict set shape $key $value
            continue
        } elseif {[lindex $stack end] eq "template" && [regexp {^(index_[12])\((".*")\);$} $text -> key value]} {
            dict set shape $key [numbers $value]
            continue
        } elseif {[regexp {^(type|cell|pg_pin|bus) ?\("\w+"\) \{$} $text -> group]} {
            lappend stack $group
            continue
        } elseif {[regexp {^pin\("([^"]+)"\) \{$} $text -> pin]} {
            dict set pins $pin [dict create direction "" arcs {}]
            lappend stack pin
            continue
        } elseif {[lindex $stack end] eq "pin" && [regexp {^timing\(\) \{$} $text]} {
            set arc [dict create related "" type "" early 0 tables {}]
            lappend stack timing
            continue
        } elseif {[lindex $stack end] eq "timing" && [regexp {^(\w+)\((\w+)\) \{$} $text -> table template]} {
            dict set arc tables $table [dict create template $template]
            lappend stack table
            continue
        } elseif {[lindex $stack end] eq "table" && [regexp {^values\((.*)$} $text -> rows] && [regexp $row_pattern $rows]} {
        } elseif {[lindex $stack end] eq "table" && [regexp {^(index_[12])\((".*")\);$} $text -> key value]} {
            dict set arc tables $table $key [numbers $value]
            continue
        } elseif {[lindex $stack end] eq "timing" && [regexp {^related_pin : "(\w+)";$} $text -> value]} {
            dict set arc related $value
            continue
        } elseif {[lindex $stack end] eq "timing" && [regexp {^timing_type : (\w+);$} $text -> value]} {
            dict set arc type $value
            continue
        } elseif {[lindex $stack end] eq "timing" && [regexp {^sdf_cond : ".*";$} $text]} {
            # the writer marks its early (min) groups with a condition that is always true
            dict set arc early 1
            continue
        } elseif {[lindex $stack end] eq "timing" && [regexp {^timing_sense : \w+;$} $text]} {
            continue
        } elseif {[lindex $stack end] eq "pin" && [regexp {^(direction|rise_capacitance|fall_capacitance) : ([-\w.]+);$} $text -> key value]} {
            dict set pins $pin $key $value
            continue
        } elseif {[lindex $stack end] eq "pin" && [regexp {^(capacitance|max_transition|max_capacitance) : [-0-9.]+;$} $text]} {
            continue
        } elseif {[lindex $stack end] eq "pin" && [regexp {^((rise|fall)_capacitance_range \(.*\)|clock : true|same_signal : ".*");$} $text]} {
            continue
        } elseif {[lindex $stack end] in {library type} && [regexp {^\w+ ?(:|\().*;$} $text]} {
            continue
        } elseif {[lindex $stack end] eq "cell" && [regexp {^(area|is_macro_cell|timing_model_type) : [\w.]+;$} $text]} {
            continue
        } elseif {[lindex $stack end] eq "pg_pin" && [regexp {^(pg_type|voltage_name) : "?\w+"?;$} $text]} {
            continue
        } elseif {[lindex $stack end] eq "bus" && [regexp {^(bus_type|direction|capacitance) : [\w.]+;$} $text]} {
            continue
        } else {
            close $handle
            error "unparsed line $number of $path: $text"
        }
        if {[string match {*);} $rows]} {
            dict set arc tables $table values [lmap row [regexp -all -inline {"[^"]*"} $rows] { numbers $row }]
            set rows ""
        }
    }
    close $handle
    if {[llength $stack] || $rows ne ""} { error "$path ends inside a group" }
    if {![dict size $pins]} { error "no pins in $path" }
    return [dict create templates $templates pins $pins]
}

# table lookup, linear between and beyond the indices
proc bracket {indices at} {
    set count [llength $indices]
    if {$count == 1} { return {0 0 0.0} }
    set low 0
    while {$low < $count - 2 && $at > [lindex $indices $low+1]} { incr low }
    set x0 [lindex $indices $low]
    set x1 [lindex $indices $low+1]
    return [list $low [expr {$low + 1}] [expr {($at - $x0) / ($x1 - $x0)}]]
}

proc table_value {templates table point} {
    set values [dict get $table values]
    if {[dict get $table template] eq "scalar"} { return [lindex $values 0 0] }
    set shape [dict merge [dict get $templates [dict get $table template]] [dict remove $table template values]]
    set columns [llength [dict get $shape index_[expr {[dict exists $shape variable_2] ? 2 : 1}]]]
    set count [expr {[dict exists $shape variable_2] ? [llength [dict get $shape index_1]] : 1}]
    if {[llength $values] != $count || [lsort -unique [lmap row $values { llength $row }]] ne $columns} {
        error "table of template [dict get $table template] is not $count by $columns"
    }
    lassign [bracket [dict get $shape index_1] [dict get $point [dict get $shape variable_1]]] i0 i1 across
    if {![dict exists $shape variable_2]} {
        set row [lindex $values 0]
        return [expr {[lindex $row $i0] + $across * ([lindex $row $i1] - [lindex $row $i0])}]
    }
    lassign [bracket [dict get $shape index_2] [dict get $point [dict get $shape variable_2]]] j0 j1 along
    set ends [lmap i [list $i0 $i1] {
        set row [lindex $values $i]
        expr {[lindex $row $j0] + $along * ([lindex $row $j1] - [lindex $row $j0])}
    }]
    return [expr {[lindex $ends 0] + $across * ([lindex $ends 1] - [lindex $ends 0])}]
}

if {[catch {read_view $view_file} view]} {
    puts "view check: FAIL $corner $view"
    exit 1
}
set templates [dict get $view templates]
set view_pins [dict get $view pins]

# flat session of the routed block
foreach library [dict get $libraries $corner] { read_liberty $library }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_verilog $::env(VIEW_NETLIST)
link_design khanka_dve
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
set_load $output_load [all_outputs]
read_spef $::env(VIEW_SPEF)

# flat figures
proc ns {time} { sta::time_sta_ui $time }

# A reset's bound is a path delay that ignores clock latency, while the view
# takes the recovery check against the clock pin, so the latency is read apart.
proc register_clock_arrival {instance clock delay} {
    foreach pin [get_pins -of_objects $instance] {
        if {![get_property $pin is_register_clock]} continue
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            return [expr {$delay eq "max" ? $early : $late}]
        }
    }
    error "no arrival of $clock at [get_full_name $instance]"
}

# setup (max) or hold (min) figure of one input edge, worst end of each capture clock
proc input_checks {port edge delay} {
    set found {}
    foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
        set clock [$end target_clk]
        if {$clock eq "NULL"} {
            incr ::unclocked
            continue
        }
        set clock [get_name $clock]
        set data [expr {[ns [$end data_arrival_time]] - [ns [[lindex [$end points] 0] arrival]]}]
        set latency [ns [$end target_clk_delay]]
        if {[$end is_path_delay]} { set latency [register_clock_arrival [[$end pin] instance] $clock $delay] }
        set margin [ns [$end margin]]
        set value [expr {$delay eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
        if {![dict exists $found $clock] || $value > [dict get $found $clock]} { dict set found $clock $value }
    }
    return $found
}

# clock-to-output of one output edge from each launch clock's edge
proc output_delays {port edge delay} {
    set found {}
    foreach end [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
        set clock [$end source_clk]
        set name [get_name $clock]
        set value [expr {[ns [$end data_arrival_time]] - [ns [lindex [$clock waveform] 0]]}]
        if {![dict exists $found $name]
            || ($delay eq "max" && $value > [dict get $found $name])
            || ($delay eq "min" && $value < [dict get $found $name])} {
            dict set found $name $value
        }
    }
    return $found
}

# comparison
set kinds {setup hold clock-to-output latency}
foreach kind $kinds {
    dict set counts $kind 0
    dict set worst $kind {0.0 ""}
}
set faults {}
set unclocked 0

proc compare {kind item view_value routed_value} {
    global counts worst faults tolerance_share tolerance_floor
    dict incr counts $kind
    set difference [expr {$view_value - $routed_value}]
    if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} { dict set worst $kind [list $difference $item] }
    set tolerance [expr {max($tolerance_floor, $tolerance_share * abs($view_value))}]
    if {abs($difference) > $tolerance} {
        lappend faults [format "%s %s: view %.4f ns, routed %.4f ns, off by %.4f ns (tolerance %.4f ns)" \
            $kind $item $view_value $routed_value $difference $tolerance]
    }
}

# early is 0 or 1 for the view's late or early groups, or "any"
proc view_arcs {pin type early table point} {
    global view_pins templates
    set found {}
    foreach arc [dict get $view_pins $pin arcs] {
        if {[dict get $arc type] ne $type || ($early ne "any" && [dict get $arc early] != $early)} continue
        if {![dict exists $arc tables $table]} continue
        set clock [dict get $arc related]
        if {[dict exists $found $clock]} { lappend ::faults "$type $pin $table ($clock): more than one group in the view" }
        dict set found $clock [table_value $templates [dict get $arc tables $table] $point]
    }
    return $found
}

proc compare_sets {kind item view routed} {
    foreach clock [lsort -unique [concat [dict keys $view] [dict keys $routed]]] {
        if {![dict exists $routed $clock]} {
            lappend ::faults "$kind $item ($clock): in the view, no such path in the routed design"
        } elseif {![dict exists $view $clock]} {
            lappend ::faults "$kind $item ($clock): path in the routed design, missing from the view"
        } else {
            compare $kind "$item ($clock)" [dict get $view $clock] [dict get $routed $clock]
        }
    }
}

# ports against the view's pins
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    dict set ports $name [get_property $port direction]
    if {![dict exists $view_pins $name]} {
        lappend faults "pin $name is missing from the view"
    } elseif {[dict get $view_pins $name direction] ne [dict get $ports $name]} {
        lappend faults "pin $name is [dict get $view_pins $name direction] in the view, [dict get $ports $name] in the netlist"
    }
}
foreach name [dict keys $view_pins] {
    if {![dict exists $ports $name]} { lappend faults "pin $name of the view is no port of the netlist" }
}

set known_types {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path min_pulse_width minimum_period}
set not_compared 0
dict for {name pin} $view_pins {
    foreach arc [dict get $pin arcs] {
        set type [dict get $arc type]
        if {$type ni $known_types} { lappend faults "pin $name has an arc of type $type, which the check cannot compare" }
        if {$type in {min_pulse_width minimum_period}} { incr not_compared }
        if {$type eq "rising_edge" && [dict get $arc early] == ($corner eq "slow")} { incr not_compared }
    }
}

# setup and hold, which the view holds with the constraints' derates
set check_point {related_pin_transition 0 constrained_pin_transition 0}
dict for {name direction} $ports {
    if {$direction ne "input" || $name in $clock_ports || ![dict exists $view_pins $name]} continue
    foreach {kind delay} {setup max hold min} {
        foreach edge {rise fall} {
            set view [view_arcs $name ${kind}_rising any ${edge}_constraint $check_point]
            compare_sets $kind "$name $edge" $view [input_checks [get_ports $name] $edge $delay]
        }
    }
}

# Clock-to-output and latency stand in the view without derates, since the
# chip's timing derates the block's delay arcs as it does every cell's.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

# clock-to-output, the latest at the slow corner and the earliest at the fast one
set delay [dict get {slow max fast min} $corner]
dict for {name direction} $ports {
    if {$direction ne "output" || ![dict exists $view_pins $name]} continue
    foreach edge {rise fall} {
        set load [expr {$output_load + [dict get $view_pins $name ${edge}_capacitance]}]
        set point [list input_net_transition 0 total_output_net_capacitance $load]
        set view [view_arcs $name rising_edge [expr {$delay eq "min"}] cell_$edge $point]
        compare_sets clock-to-output "$name $edge $delay" $view [output_delays [get_ports $name] $edge $delay]
    }
}

# latency from each clock pin to the earliest and the latest register or macro clock pin
with_output_to_variable text {report_clock_latency -digits 6}
set clock ""
set section ""
set latencies {}
foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> section]} continue
    if {[regexp {^([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> early late]} {
        dict set latencies $clock $section [dict create min $early max $late]
    }
}
foreach port $clock_ports {
    foreach bound {min max} {
        foreach edge {rise fall} {
            set view [view_arcs $port ${bound}_clock_tree_path any cell_$edge {input_net_transition 0}]
            if {![dict exists $latencies $port $edge]} {
                lappend faults "latency $port $edge $bound: no latency of the clock in the routed design"
            } elseif {![dict size $view]} {
                lappend faults "latency $port $edge $bound: missing from the view"
            } else {
                compare latency "$port $edge $bound" [lindex [dict values $view] 0] [dict get $latencies $port $edge $bound]
            }
        }
    }
}

foreach fault $faults { puts "view check: FAIL $corner $fault" }
set total 0
foreach kind $kinds {
    lassign [dict get $worst $kind] difference item
    incr total [dict get $counts $kind]
    puts [format "view check: %s %s, %d figures, widest difference %.1f ps (%s)" \
        $corner $kind [dict get $counts $kind] [expr {$difference * 1000}] $item]
    if {[dict get $counts $kind] == 0} { lappend faults "no $kind figure compared" }
}
puts [format "view check: %s, %d figures compared within the larger of %.1f%% and %.0f ps, %d pulse-width, period and other-bound output arcs not compared, %d unclocked path-delay ends left out, %d failing" \
    $corner $total [expr {$tolerance_share * 100}] [expr {$tolerance_floor * 1000}] $not_compared $unclocked [llength $faults]]
if {[llength $faults]} {
    puts "view check: $corner FAIL"
    exit 1
}
puts "view check: $corner PASS"
