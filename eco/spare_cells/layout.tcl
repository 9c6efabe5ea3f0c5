# spare-cell ECO on the routed database of release 1.1
read_db $::env(ECO_START_DB)
source $::env(FLOW_DIR)/eco_timing.tcl
eco_load_timing $::env(ECO_SLOW_SPEF) $::env(ECO_FAST_SPEF)
eco_report $::env(REPORTS_DIR)/eco_before.txt "release 1.1, extracted parasitics"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# plan
set clusters [dict create]
set spares {}
set ties {}
set plan [open $::env(SPARE_PLAN)]
while {[gets $plan line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        "" - "#" {}
        reach_um - pitch_um {}
        radius_um { set radius [expr {round([lindex $fields 1] * $dbu)}] }
        cluster {
            lassign $fields - name kind origin x y
            dict set clusters $name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        }
        spare { lappend spares [lrange $fields 1 end] }
        tie { lappend ties [lrange $fields 1 end] }
        default {
            if {![string match "#*" [lindex $fields 0]]} { error "spares: unparsed plan line: $line" }
        }
    }
}
close $plan
puts "spares: [dict size $clusters] clusters, [llength $spares] spares, [llength $ties] tie cells planned"

# cells as they stand
set fill_masters $::env(FILL_CELLS)
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# keep-outs: planned slice sites with room for the larger capture flop and
# a site each side, the clock trunk's held cells, macro halos, the core edge
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set wide_flop [[[ord::get_db] findMaster sg13g2_sdfrbpq_2] getWidth]
set keepouts {}
set sites [open $::env(SLICE_SITES)]
while {[gets $sites line] >= 0} {
    lassign $line name x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    lappend keepouts [list [expr {$x - $site}] $y [expr {$x + $wide_flop + $site}] [expr {$y + $row_height}]]
}
close $sites
set halo [expr {10 * $dbu}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        # the gutter east of the column is kept free too
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [$core xMax] [expr {[$box yMax] + $halo}]]
    } elseif {[string match u_clk_trunk_* $name]} {
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set edge_x0 [expr {[$core xMin] + $halo}]
set edge_y0 [expr {[$core yMin] + $halo}]
set edge_x1 [expr {[$core xMax] - $halo}]
set edge_y1 [expr {[$core yMax] - $halo}]

proc kept_out {x0 y0 x1 y1} {
    if {$x0 < $::edge_x0 || $y0 < $::edge_y0 || $x1 > $::edge_x1 || $y1 > $::edge_y1} { return 1 }
    foreach box $::keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
    }
    return 0
}

# fill cells outside the keep-outs, by row
set fill_rows [dict create]
set fill_total 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} continue
    incr fill_total
    set box [$inst getBBox]
    if {[kept_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y row} $fill_rows { dict set fill_rows $y [lsort -integer -index 0 $row] }
puts "spares: [tcl::mathop::+ {*}[lmap row [dict values $fill_rows] {llength $row}]] of $fill_total fill cells usable"

# the nearest free span of width w to (tx, ty) within the radius: {x y fills cost} or {}
proc free_span {tx ty w} {
    set best {}
    set best_cost {}
    dict for {y row} $::fill_rows {
        if {abs($y - $ty) > $::radius} continue
        set run {}
        foreach fill [concat $row [list {-1 -1 {}}]] {
            lassign $fill x0 x1 inst
            if {$x0 >= 0 && $x1 < $tx - $::radius - $w} continue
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
                        set best [list $x $y $fills $cost]
                        set best_cost $cost
                    }
                }
            }
            if {$x0 > $tx + $::radius + $w} break
            set run [expr {$x0 < 0 ? {} : [list $fill]}]
        }
    }
    return $best
}

proc place_at {inst tx ty} {
    set span [free_span $tx $ty [[$inst getMaster] getWidth]]
    if {![llength $span]} { error "spares: no free span for [$inst getName] within the radius" }
    lassign $span x y fills cost
    set orient [[lindex $fills 0] getOrient]
    foreach fill $fills {
        set row [dict get $::fill_rows $y]
        set at [lsearch -exact -index 2 $row $fill]
        dict set ::fill_rows $y [lreplace $row $at $at]
        odb::dbInst_destroy $fill
        incr ::fill_removed
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/pre_global_route.tcl
global_route -start_incremental

# tie cells at the cluster points, then the spares round them, widest first
set added {}
set tie_nets [dict create]
set fill_removed 0
foreach tie $ties {
    lassign $tie name master cluster net_name loads
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "spares: cannot create $name" }
    set net [odb::dbNet_create $block $net_name]
    if {$net eq "NULL"} { error "spares: net $net_name exists" }
    [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
    dict set tie_nets $cluster [string range $master end-1 end] $net
    lassign [dict get $clusters $cluster] tx ty
    place_at $inst $tx $ty
    lappend added $inst
}

set widths {}
foreach spare $spares {
    lappend widths [list [[[ord::get_db] findMaster [lindex $spare 1]] getWidth] $spare]
}
foreach item [lsort -integer -decreasing -index 0 $widths] {
    set pins [lassign [lindex $item 1] name master cluster]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "spares: cannot create $name" }
    foreach pin $pins {
        lassign [split $pin =] pin level
        [$inst findITerm $pin] connect [dict get $tie_nets $cluster $level]
    }
    lassign [dict get $clusters $cluster] tx ty
    place_at $inst $tx $ty
    lappend added $inst
}
puts "spares: [llength $added] cells added, $fill_removed fill cells taken out"
global_connect

# no start cell may have moved or changed
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        puts "spares: $name moved"
        incr moved
    }
}
if {$moved} { error "spares: $moved start cells moved" }

# spares and their ties are held against later repair
foreach inst $added { $inst setDoNotTouch 1 }
dict for {cluster levels} $tie_nets {
    dict for {level net} $levels { $net setDoNotTouch 1 }
}

# the tie nets are the only new nets; the router may move neighbouring wires to fit them
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/spare_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/spare_drc.rpt -verbose 0
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/spare_drc.rpt -verbose 0
}

filler_placement -prefix SPAREFILL_ $fill_masters
global_connect
check_placement -verbose

set listing [open $::env(REPORTS_DIR)/spare_changes.txt w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $listing [format "cell %s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
dict for {cluster levels} $tie_nets {
    dict for {level net} $levels { puts $listing "net [$net getName]" }
}
close $listing
write_db $::env(ECO_OUTPUT_DB)
