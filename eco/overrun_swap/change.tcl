# gate-level change of release 1.3 on the 1.2 database, by query; sourced by
# the what-if and the layout, which set metal_reach_um and metal_top_layer first
set metal_block [ord::get_db_block]
set metal_dbu [$metal_block getDbUnitsPerMicron]

proc metal_cell {name} {
    set inst [$::metal_block findInst $name]
    if {$inst eq "NULL"} { error "metal: no cell $name" }
    return $inst
}

proc metal_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "metal: [$inst getName]/$pin is not connected" }
    return $net
}

proc metal_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::metal_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::metal_dbu}]
}

proc metal_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the one cell of a kit cell pattern that net loads on the pin, else an error
proc metal_load {net master_pattern pin} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[string match $master_pattern [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
            lappend found [$iterm getInst]
        }
    }
    if {[llength $found] != 1} {
        error "metal: [llength $found] $master_pattern cells with $pin on [$net getName], expected one"
    }
    return [lindex $found 0]
}

proc metal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "metal: [$inst getName] has no output"
}

# moves a pin; the nets' do-not-touch marks are kept to be set again after routing
proc metal_move {iterm net} {
    set old [$iterm getNet]
    foreach item [list $old $net] {
        if {$item ne "NULL" && ![dict exists $::metal_marks $item]} { dict set ::metal_marks $item [$item isDoNotTouch] }
    }
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        lappend ::metal_nets $old
        lappend ::metal_lost $old
    }
    $net setDoNotTouch 0
    $iterm connect $net
    lappend ::metal_nets $net
    puts "metal: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from\
        [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
}

# the one output net of the cell that net loads on the pin, the other pins
# of which sit on the nets given as pin net pairs
proc metal_gate {net master_pattern pin others} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match $master_pattern [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne $pin} continue
        set fits 1
        foreach {other other_net} $others {
            if {[[$inst findITerm $other] getNet] ne $other_net} { set fits 0 }
        }
        if {$fits} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "metal: [llength $found] $master_pattern cells with $pin on [$net getName], expected one"
    }
    return [lindex $found 0]
}

# registers and the nets that the change reads
set field_active [metal_cell {u_cfg_regs.field_active$_DFFE_PN0P_}]
set start_pending [metal_cell {u_cfg_regs.start_pending$_DFFE_PN0P_}]
set start_sample [metal_cell {u_cfg_regs.start_sample$_DFF_PN1_}]
set start_last [metal_cell {u_cfg_regs.start_last$_DFF_PN1_}]
set overrun [metal_cell {u_cfg_regs.overrun$_DFF_PN0_}]
set read_data_0 [metal_cell {u_cfg_port.read_data[0]$_DFFE_PP_}]

# Both samples reset to 1, so their flops hold the complement, and the NAND2B
# of the two gives the complement of the start event.
set start_gate [metal_gate [metal_net $start_sample Q] sg13g2_nand2b_* A_N [list B [metal_net $start_last Q]]]
set start_event_n [metal_net $start_gate Y]

# The swap is FIELD_ACTIVE inverted, NANDed with START_PENDING and inverted
# again. Repair made three copies of the last inverter, and the change takes
# the one nearest OVERRUN's set term.
set idle_gate [metal_gate [metal_net $field_active Q] sg13g2_inv_* A {}]
set swap_n_gate [metal_gate [metal_net $idle_gate Y] sg13g2_nand2_* A [list B [metal_net $start_pending Q]]]
set set_gate [metal_cell u_cfg_regs.eco_overrun_overrun_set_n]
set swap_gate {}
foreach iterm [[metal_net $swap_n_gate Y] getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
    set distance [metal_distance [metal_centre $inst] [metal_centre $set_gate]]
    if {$swap_gate eq "" || $distance < $swap_distance} {
        set swap_gate $inst
        set swap_distance $distance
    }
}
if {$swap_gate eq ""} { error "metal: no inverter of the swap's complement" }
set swap [metal_net $swap_gate Y]

# OVERRUN's next state as 1.1 built it: NAND of the set term (a start event
# while FIELD_ACTIVE) and the keep term
set keep_gate [metal_cell u_cfg_regs.eco_overrun_overrun_keep_n]
set next_gate [metal_cell u_cfg_regs.eco_overrun_overrun_next]
set set_n [metal_net $set_gate Y]
set keep_n [metal_net $keep_gate Y]
set next_old [metal_net $next_gate Y]
if {[metal_net $next_gate A] ne $set_n || [metal_net $next_gate B] ne $keep_n || [metal_net $overrun D] ne $next_old} {
    error "metal: [$next_gate getName] is not the NAND of the set and keep terms into OVERRUN"
}

# read data bit 0 as 1.1 built it: the released read data, forced to 0 for ID
set read_gate [metal_cell u_cfg_port.eco_overrun_read_data_0]
set read_gate_net [metal_net $read_gate Y]
if {[metal_net $read_data_0 D] ne $read_gate_net} { error "metal: [$read_gate getName] does not drive [$read_data_0 getName]/D" }
set read_data_released [metal_net $read_gate B_N]

# Wire of a net that rises above the changed nets' top layer, or may by its
# guides, stays where it is; a spare whose pin it covers cannot be reached.
set metal_top_level [[[$metal_block getTech] findLayer $metal_top_layer] getRoutingLevel]
set metal_shape [odb::dbShape]
set metal_shapes [odb::dbWireShapeItr]
proc metal_above_top {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > $::metal_top_level} { return 1 }
    }
    $::metal_shapes begin $wire
    while {[$::metal_shapes next $::metal_shape]} {
        if {[$::metal_shape isVia]} {
            set via [expr {[$::metal_shape getTechVia] ne "NULL" ? [$::metal_shape getTechVia] : [$::metal_shape getVia]}]
            if {[[$via getTopLayer] getRoutingLevel] > $::metal_top_level} { return 1 }
        } elseif {[[$::metal_shape getTechLayer] getRoutingLevel] > $::metal_top_level} {
            return 1
        }
    }
    return 0
}

proc metal_pins_free {inst} {
    set boxes {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        lappend boxes [$iterm getBBox]
    }
    set own [lmap iterm [$inst getITerms] { $iterm getNet }]
    foreach net [$::metal_block getNets] {
        if {[lsearch -exact $own $net] >= 0} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set span [$wire getBBox]
        set near 0
        foreach box $boxes {
            if {[$span xMin] <= [$box xMax] && [$span xMax] >= [$box xMin] && [$span yMin] <= [$box yMax] && [$span yMax] >= [$box yMin]} { set near 1 }
        }
        if {!$near} continue
        $::metal_shapes begin $wire
        while {[$::metal_shapes next $::metal_shape]} {
            if {[$::metal_shape isVia] || [[$::metal_shape getTechLayer] getRoutingLevel] > 2} continue
            foreach box $boxes {
                if {[$::metal_shape xMin] < [$box xMax] && [$::metal_shape xMax] > [$box xMin] \
                        && [$::metal_shape yMin] < [$box yMax] && [$::metal_shape yMax] > [$box yMin] && [metal_above_top $net]} {
                    puts "metal: [$inst getName] passed over, [$net getName] covers a pin"
                    return 0
                }
            }
        }
    }
    return 1
}

# Distance from a spare to a net of 1.2: to the nearest shape of its wire,
# since a net that only gains a pin keeps its wire and takes a branch from it
proc metal_wire_distance {point net} {
    lassign $point x y
    set best Inf
    $::metal_shapes begin [$net getWire]
    while {[$::metal_shapes next $::metal_shape]} {
        set dx [expr {max(0.0, [$::metal_shape xMin] / $::metal_dbu - $x, $x - [$::metal_shape xMax] / $::metal_dbu)}]
        set dy [expr {max(0.0, [$::metal_shape yMin] / $::metal_dbu - $y, $y - [$::metal_shape yMax] / $::metal_dbu)}]
        set best [expr {min($best, $dx + $dy)}]
    }
    return $best
}

# The three spares come from one G cluster: the nearest to OVERRUN, whose keep
# term has the least slack, among those in which each spare lies within reach
# of the nets and the register that it joins and has its pins free.
set kinds {inverter sg13g2_inv_1 nand2 sg13g2_nand2_1 nand3 sg13g2_nand3_1}
set joins [dict create inverter [list $start_event_n] nand2 [list $swap] nand3 [list $set_n $keep_n]]
set clusters [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$metal_block getInsts]] {
    if {![regexp {^spare_(c\d+)_\d+$} [$inst getName] -> cluster]} continue
    set master [[$inst getMaster] getName]
    dict for {kind kit_cell} $kinds {
        if {$master eq $kit_cell && [[$inst findITerm Y] getNet] eq "NULL"} { dict lappend clusters $cluster $kind $inst }
    }
}
set candidates {}
dict for {cluster members} $clusters {
    if {[llength [lsort -unique [dict keys $members]]] != [dict size $kinds]} continue
    set near Inf
    foreach {kind inst} $members {
        if {$kind eq "nand3"} { set near [expr {min($near, [metal_distance [metal_centre $inst] [metal_centre $overrun]])}] }
    }
    lappend candidates [list $cluster $near]
}
set spares {}
foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate cluster
    set spares [dict create]
    set spare_far 0
    foreach {kind inst} [dict get $clusters $cluster] {
        if {[dict exists $spares $kind]} continue
        set far [expr {$kind eq "nand3" ? [metal_distance [metal_centre $inst] [metal_centre $overrun]] : 0}]
        foreach net [dict get $joins $kind] { set far [expr {max($far, [metal_wire_distance [metal_centre $inst] $net])}] }
        if {$far <= $metal_reach_um && [metal_pins_free $inst]} {
            dict set spares $kind $inst
            set spare_far [expr {max($spare_far, $far)}]
        }
    }
    if {[dict size $spares] == [dict size $kinds]} break
    set spares {}
}
if {![llength $spares]} { error "metal: no cluster with the three spares free and within $metal_reach_um um" }
set spare_near [metal_distance [metal_centre [dict get $spares nand3]] [metal_centre $overrun]]
set tie_lo [$metal_block findNet spare_${cluster}_lo]
set tie_hi [$metal_block findNet spare_${cluster}_hi]
puts [format "metal: cluster %s, spares %s, nand3 %.1f um from OVERRUN, each spare within %.1f um of what it joins" \
    $cluster [join [lmap inst [dict values $spares] {$inst getName}] ", "] $spare_near $spare_far]

# the what-if measures here first, before the edit
if {[info exists metal_query_only] && $metal_query_only} { return }

# the edit; a net that loses a pin loses its wire too
set metal_nets {}
set metal_lost {}
set metal_marks [dict create]
proc metal_new_net {name} {
    set net [odb::dbNet_create $::metal_block $name]
    if {$net eq "NULL"} { error "metal: net $name exists" }
    dict set ::metal_marks $net 1
    return $net
}
set start_event [metal_new_net eco_swap_start_event]
set swap_set_n [metal_new_net eco_swap_set_n]
set next_new [metal_new_net eco_swap_overrun_next]
foreach inst [dict values $spares] { $inst setDoNotTouch 0 }

# a start event in the swap cycle is the new set term, which the NAND3 adds
set inverter [dict get $spares inverter]
set nand2 [dict get $spares nand2]
set nand3 [dict get $spares nand3]
metal_move [$inverter findITerm A] $start_event_n
metal_move [$inverter findITerm Y] $start_event
metal_move [$nand2 findITerm A] $start_event
metal_move [$nand2 findITerm B] $swap
metal_move [$nand2 findITerm Y] $swap_set_n
metal_move [$nand3 findITerm A] $set_n
metal_move [$nand3 findITerm B] $keep_n
metal_move [$nand3 findITerm C] $swap_set_n
metal_move [$nand3 findITerm Y] $next_new
metal_move [$overrun findITerm D] $next_new

# ID bit 0 reads 1 again: the register takes the released read data
metal_move [$read_data_0 findITerm D] $read_data_released

# the two gates of 1.1 that no longer drive anything keep their inputs, and
# their output nets go
set metal_removed {}
foreach {gate net} [list $next_gate $next_old $read_gate $read_gate_net] {
    [$gate findITerm Y] disconnect
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { error "metal: [$net getName] still joins pins" }
    puts "metal: [$gate getName]/Y left open, net [$net getName] removed"
    lappend metal_removed [$net getName]
    set metal_nets [lmap item $metal_nets { expr {$item eq $net ? [continue] : $item} }]
    set metal_lost [lmap item $metal_lost { expr {$item eq $net ? [continue] : $item} }]
    dict unset metal_marks $net
    odb::dbNet_destroy $net
}
set metal_nets [lsort -unique $metal_nets]
set metal_lost [lsort -unique $metal_lost]
set metal_spares [dict values $spares]
