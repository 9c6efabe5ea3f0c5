# field-overrun ECO on the routed database of release 1.0
read_db $::env(ECO_START_DB)
source $::env(FLOW_DIR)/eco_timing.tcl
source $::env(FLOW_DIR)/stall_nets.tcl
set block [ord::get_db_block]
set prefix [string trimright $::env(ECO_PREFIX) _]

proc cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    return $inst
}

proc pin_net {name pin} {
    set net [[[cell $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: $name/$pin is not connected" }
    return $net
}

# join a pin to a net, also to one that is held against repair
proc join_pin {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    return $net
}

# add a cell and join its pins, given as pin net pairs
proc add_cell {name master pins} {
    set lib_cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create [ord::get_db_block] $lib_cell $name]
    if {$inst eq "NULL"} { error "eco: cell $name exists" }
    foreach {pin net} $pins {
        join_pin [$inst findITerm $pin] $net
    }
    lappend ::added $inst
    return $inst
}

# move a pin from its net onto another
proc reconnect {name pin net} {
    set iterm [[cell $name] findITerm $pin]
    set old [$iterm getNet]
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    join_pin $iterm $net
}

# cells and wires as they stand
set fill_masters $::env(FILL_CELLS)
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# registers that the change reads and writes, as synthesis named them
set addr {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend addr [pin_net "u_cfg_port.held_addr\[$bit\]\$_DFFE_PP_" Q]
}
set held_write [pin_net {u_cfg_port.held_write$_DFFE_PP_} Q]
set held_wdata2 [pin_net {u_cfg_port.held_wdata[2]$_DFFE_PP_} Q]
set request_synced [pin_net {u_cfg_port.u_req_sync.stage2$_DFF_PN0_} Q]
set access_ack [pin_net {u_cfg_port.access_ack$_DFF_PN0_} Q]
set field_active [pin_net {u_cfg_regs.field_active$_DFFE_PN0P_} Q]
set pending_cell {u_cfg_regs.start_pending$_DFFE_PN0P_}

# start_sample and start_last reset to 1, so their flops hold the complement
set start_sample_n [pin_net {u_cfg_regs.start_sample$_DFF_PN1_} Q]
set start_last_n [pin_net {u_cfg_regs.start_last$_DFF_PN1_} Q]

set read_data_cell(0) {u_cfg_port.read_data[0]$_DFFE_PP_}
set read_data_cell(1) {u_cfg_port.read_data[1]$_DFFE_PP_}
set read_data_cell(4) {u_cfg_port.read_data[4]$_DFFE_PP_}
foreach bit {0 1 4} {
    set read_data_old($bit) [pin_net $read_data_cell($bit) D]
}

# scan successor of START_PENDING: the flop whose scan input its output reaches
set pending_q [pin_net $pending_cell Q]
set successor ""
set scan_net $pending_q
for {set depth 0} {$depth < 8 && $successor eq ""} {incr depth} {
    set next_net ""
    foreach iterm [$scan_net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            set successor [[$iterm getInst] getName]
        } elseif {[string match "hold*" [[$iterm getInst] getName]] && $pin eq "A"} {
            set next_net [[[$iterm getInst] findITerm X] getNet]
        }
    }
    if {$successor eq "" && $next_net ne ""} { set scan_net $next_net } elseif {$successor eq ""} { break }
}
if {$successor eq ""} { error "eco: no scan successor of $pending_cell" }
puts "eco: OVERRUN goes between $pending_cell and $successor in the scan chain"

# address decode for ID, STATUS and CONTROL, and the access strobe
set addr_high_a [new_net ${prefix}_addr_high_a]
set addr_high_b [new_net ${prefix}_addr_high_b]
set addr_high_c [new_net ${prefix}_addr_high_c]
set access [new_net ${prefix}_access]
set select_n [new_net ${prefix}_select_n]
set id_load [new_net ${prefix}_id_load]
set addr0_n [new_net ${prefix}_addr0_n]
set status_load [new_net ${prefix}_status_load]
set control_low [new_net ${prefix}_control_low]
set clear_n [new_net ${prefix}_overrun_clear_n]

# bits 0 and 1 already drive six loads each, so they get a buffer within the limit of eight
set addr0 [new_net ${prefix}_addr0]
set addr1 [new_net ${prefix}_addr1]
add_cell u_cfg_port.${prefix}_addr0 sg13g2_buf_1 [list A [lindex $addr 0] X $addr0]
add_cell u_cfg_port.${prefix}_addr1 sg13g2_buf_1 [list A [lindex $addr 1] X $addr1]
add_cell u_cfg_port.${prefix}_addr_high_a sg13g2_nor4_1 [list A [lindex $addr 11] B [lindex $addr 10] C [lindex $addr 9] D [lindex $addr 8] Y $addr_high_a]
add_cell u_cfg_port.${prefix}_addr_high_b sg13g2_nor4_1 [list A [lindex $addr 7] B [lindex $addr 6] C [lindex $addr 5] D [lindex $addr 4] Y $addr_high_b]
add_cell u_cfg_port.${prefix}_addr_high_c sg13g2_nor2_1 [list A [lindex $addr 3] B [lindex $addr 2] Y $addr_high_c]
add_cell u_cfg_port.${prefix}_access sg13g2_nor2b_1 [list A $access_ack B_N $request_synced Y $access]
add_cell u_cfg_port.${prefix}_select_n sg13g2_nand4_1 [list A $addr_high_a B $addr_high_b C $addr_high_c D $access Y $select_n]
add_cell u_cfg_port.${prefix}_id_load sg13g2_nor3_1 [list A $select_n B $addr1 C $addr0 Y $id_load]
add_cell u_cfg_port.${prefix}_addr0_n sg13g2_inv_1 [list A $addr0 Y $addr0_n]
add_cell u_cfg_port.${prefix}_status_load sg13g2_nor3_1 [list A $select_n B $addr1 C $addr0_n Y $status_load]
add_cell u_cfg_port.${prefix}_control_low sg13g2_nor2_1 [list A $select_n B $addr0 Y $control_low]
add_cell u_cfg_port.${prefix}_overrun_clear_n sg13g2_nand4_1 [list A $control_low B $addr1 C $held_write D $held_wdata2 Y $clear_n]

# OVERRUN: set by a start event while a field is active, which wins over the clear
set overrun [new_net ${prefix}_overrun]
set set_n [new_net ${prefix}_overrun_set_n]
set keep_n [new_net ${prefix}_overrun_keep_n]
set overrun_next [new_net ${prefix}_overrun_next]
add_cell u_cfg_regs.${prefix}_overrun_set_n sg13g2_nand3b_1 [list A_N $start_sample_n B $start_last_n C $field_active Y $set_n]
add_cell u_cfg_regs.${prefix}_overrun_keep_n sg13g2_nand2_1 [list A $overrun B $clear_n Y $keep_n]
add_cell u_cfg_regs.${prefix}_overrun_next sg13g2_nand2_1 [list A $set_n B $keep_n Y $overrun_next]

# the flop on the clock leaf, reset and scan enable of START_PENDING
set overrun_cell {u_cfg_regs.overrun$_DFF_PN0_}
add_cell $overrun_cell sg13g2_sdfrbpq_1 [list D $overrun_next Q $overrun \
    CLK [pin_net $pending_cell CLK] RESET_B [pin_net $pending_cell RESET_B] \
    SCE [pin_net $pending_cell SCE] SCD $pending_q]
reconnect $successor SCD $overrun

# read data: ID bit 0 reads 0 and bit 1 reads 1, STATUS bit 4 reads OVERRUN
foreach bit {0 1 4} {
    set read_data_new($bit) [new_net ${prefix}_read_data_$bit]
    reconnect $read_data_cell($bit) D $read_data_new($bit)
}
add_cell u_cfg_port.${prefix}_read_data_0 sg13g2_nor2b_1 [list A $id_load B_N $read_data_old(0) Y $read_data_new(0)]
add_cell u_cfg_port.${prefix}_read_data_1 sg13g2_or2_1 [list A $read_data_old(1) B $id_load X $read_data_new(1)]
add_cell u_cfg_port.${prefix}_read_data_4 sg13g2_a21o_1 [list A1 $status_load A2 $overrun B1 $read_data_old(4) X $read_data_new(4)]
puts "eco: [llength $added] cells added"

# Placement: cells beside the register that they feed, or else at the centre
# of the cells that their nets join, each in the nearest run of fill cells in
# a row that is wide enough. Start cells keep their places.
set anchor [dict create]
foreach bit {0 1 4} { dict set anchor u_cfg_port.${prefix}_read_data_$bit $read_data_cell($bit) }
foreach name [list u_cfg_regs.${prefix}_overrun_set_n u_cfg_regs.${prefix}_overrun_keep_n \
        u_cfg_regs.${prefix}_overrun_next $overrun_cell] {
    dict set anchor $name $pending_cell
}

proc joined_centre {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ([lsearch -exact $::added $neighbour] >= 0 && ![dict exists $placed $neighbour])} continue
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set fill_rows [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y row} $fill_rows { dict set fill_rows $y [lsort -integer -index 0 $row] }
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set reach [expr {60 * [$block getDbUnitsPerMicron]}]

# the nearest free span of width w to (tx, ty): {x y fills} or {}
proc free_span {tx ty w} {
    set best {}
    set best_cost {}
    dict for {y row} $::fill_rows {
        if {abs($y - $ty) > $::reach} continue
        set run {}
        foreach fill [concat $row [list {-1 -1 {}}]] {
            lassign $fill x0 x1 inst
            if {[llength $run] && $x0 == [lindex $run end 1]} {
                lappend run $fill
                continue
            }
            if {[llength $run]} {
                set first [lindex $run 0 0]
                set last [lindex $run end 1]
                if {$last - $first >= $w} {
                    set x [expr {min(max($tx, $first), $last - $w)}]
                    set x [expr {$first + (($x - $first) / $::site) * $::site}]
                    set cost [expr {abs($x - $tx) + abs($y - $ty)}]
                    if {$best_cost eq "" || $cost < $best_cost} {
                        set fills {}
                        foreach item $run {
                            if {[lindex $item 1] > $x && [lindex $item 0] < $x + $w} { lappend fills [lindex $item 2] }
                        }
                        set best [list $x $y $fills]
                        set best_cost $cost
                    }
                }
            }
            set run [expr {$x0 < 0 ? {} : [list $fill]}]
        }
    }
    return $best
}

set placed [dict create]
set fill_removed 0
set order {}
set rest {}
foreach inst $added {
    if {[dict exists $anchor [$inst getName]]} { lappend order $inst } else { lappend rest $inst }
}
lappend order {*}$rest
foreach inst $order {
    set name [$inst getName]
    if {[dict exists $anchor $name]} {
        lassign [[cell [dict get $anchor $name]] getLocation] tx ty
    } else {
        lassign [joined_centre $inst $placed] tx ty
    }
    set span [free_span $tx $ty [[$inst getMaster] getWidth]]
    if {![llength $span]} { error "eco: no free span near $name" }
    lassign $span x y fills
    set orient [[lindex $fills 0] getOrient]
    foreach fill $fills {
        set row [dict get $fill_rows $y]
        set at [lsearch -exact -index 2 $row $fill]
        dict set fill_rows $y [lreplace $row $at $at]
        odb::dbInst_destroy $fill
        incr fill_removed
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
    puts [format "eco: %-44s %-18s at %8.2f %8.2f" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "eco: $fill_removed fill cells taken out"
global_connect

# no start cell may have moved or changed
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master location
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
        puts "eco: $name moved"
        incr moved
    }
}
if {$moved} { error "eco: $moved start cells moved" }

# timing on the 1.0 parasitics, the new nets estimated from placement
eco_load_timing $::env(ECO_SLOW_SPEF) $::env(ECO_FAST_SPEF)
eco_report $::env(REPORTS_DIR)/eco_placed.txt "after the field-overrun edit, placed"

# Repair may buffer and size only what the change added, so every start cell
# and net is held, and so are the stall nets.
set new_nets {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $new_nets $net] < 0} {
            lappend new_nets $net
        }
    }
}
set held {}
foreach net [$block getNets] {
    if {[string match "${prefix}_*" [$net getName]]} continue
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set held_cells {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/pre_global_route.tcl
global_route -start_incremental
set before_repair [llength [$block getInsts]]
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set repaired [expr {[llength [$block getInsts]] - $before_repair}]
puts "eco: repair added $repaired cells"
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $added $inst] < 0} { lappend added $inst }
}
if {$repaired} {
    foreach inst [$block getInsts] {
        if {[lsearch -exact $added $inst] < 0} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement -max_displacement 40
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} { $inst setPlacementStatus [lindex [dict get $start_cells $name] 2] }
    }
}
foreach net $held { $net setDoNotTouch 0 }
foreach inst $held_cells { $inst setDoNotTouch 0 }

# every net that a new cell joins is routed again
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $added] cells added in all, [dict size $touched] nets rerouted"
set listing [open $::env(REPORTS_DIR)/eco_changes.txt w]
foreach inst $added { puts $listing "cell [$inst getName] [[$inst getMaster] getName]" }
dict for {name net} $touched { puts $listing "net $name" }
close $listing

# routing
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 0
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 0
}

# fill the gaps that are left, and supplies
filler_placement -prefix ECOFILL_ $fill_masters
global_connect
check_placement -verbose

set cells [stall_delay_cells]
if {[llength $cells]} {
    foreach cell $cells { puts "stall path: delay cell $cell" }
    error "the ECO put [llength $cells] delay cells on the stall path"
}
write_db $::env(ECO_OUTPUT_DB)
