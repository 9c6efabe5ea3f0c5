# spare cells and their ties, from a plan of the globally placed design
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# plan
set plan_def $::env(RESULTS_DIR)/3_3_place_gp.def
set plan_file $::env(RESULTS_DIR)/spare_plan.txt
write_def $plan_def
set lefs {}
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { lappend lefs --lef $lef }
exec python3 $::env(FLOW_DIR)/spare_plan.py --def $plan_def {*}$lefs > $plan_file 2>@ stdout

set clusters [dict create]
set spares {}
set ties {}
set plan [open $plan_file]
while {[gets $plan line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -glob -- [lindex $fields 0] {
        "" - "#*" - reach_um - pitch_um - radius_um {}
        cluster {
            lassign $fields - name kind origin x y
            dict set clusters $name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        }
        spare { lappend spares [lrange $fields 1 end] }
        tie { lappend ties [lrange $fields 1 end] }
        default { utl::error FLW 950 "spares: unparsed plan line: $line" }
    }
}
close $plan

# ties first, then the spares on their nets
set members [dict create]
set tie_nets [dict create]
set held 0
foreach tie $ties {
    lassign $tie name master cluster net_name loads
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { utl::error FLW 951 "spares: cannot create $name" }
    set net [odb::dbNet_create $block $net_name]
    if {$net eq "NULL"} { utl::error FLW 952 "spares: net $net_name exists" }
    [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
    dict set tie_nets $cluster [string range $master end-1 end] $net
    dict lappend members $cluster $inst
}

set widths {}
foreach spare $spares {
    lappend widths [list [[$db findMaster [lindex $spare 1]] getWidth] $spare]
}
set flops {}
foreach item [lsort -integer -decreasing -index 0 $widths] {
    set pins [lassign [lindex $item 1] name master cluster]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { utl::error FLW 951 "spares: cannot create $name" }
    foreach pin $pins {
        lassign [split $pin =] pin level
        [$inst findITerm $pin] connect [dict get $tie_nets $cluster $level]
    }
    if {[[$inst getMaster] isSequential]} { lappend flops $inst }
    dict lappend members $cluster $inst
}
global_connect

# free spans of each row: clear of held cells (with room for the larger
# capture flop and a site each side), macros and blockages with halo, the
# clock trunk's two places, and the core edge
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {10 * $dbu}]
set core [$block getCoreArea]
set wide_flop [[$db findMaster sg13g2_sdfrbpq_2] getWidth]
set boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } else {
        lappend boxes [list [expr {[$box xMin] - $site}] [$box yMin] [expr {[$box xMin] + $wide_flop + $site}] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set trunk [$db findMaster sg13g2_buf_8]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
foreach {x y} [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin] + 2 * [$trunk getHeight]}] \
        [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]] {
    lappend boxes [list [expr {$x - [$trunk getWidth] / 2 - $halo}] [expr {$y - [$trunk getHeight] / 2 - $halo}] \
        [expr {$x + [$trunk getWidth] / 2 + $halo}] [expr {$y + [$trunk getHeight] / 2 + $halo}]]
}
set edge_x0 [expr {[$core xMin] + $halo}]
set edge_x1 [expr {[$core xMax] - $halo}]
set edge_y0 [expr {[$core yMin] + $halo}]
set edge_y1 [expr {[$core yMax] - $halo}]

set spans [dict create]
set orients [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {$y < $edge_y0 || $y + $row_height > $edge_y1} continue
    dict set orients $y [$row getOrient]
    set free [list [list [expr {max([$box xMin], $edge_x0)}] [expr {min([$box xMax], $edge_x1)}]]]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by0 >= $y + $row_height || $by1 <= $y} continue
        set parts {}
        foreach span $free {
            lassign $span x0 x1
            if {$bx1 <= $x0 || $bx0 >= $x1} {
                lappend parts $span
                continue
            }
            if {$bx0 > $x0} { lappend parts [list $x0 $bx0] }
            if {$bx1 < $x1} { lappend parts [list $bx1 $x1] }
        }
        set free $parts
    }
    if {[dict exists $spans $y]} { set free [concat [dict get $spans $y] $free] }
    dict set spans $y $free
}

# Each cell takes the nearest free span to its cluster point, ties first and
# then the widest cells, as release 1.2 took fill. The cells are FIRM, as the
# slice registers are, so every later legalization moves the movable cells
# round them and a spare stays within its cluster's radius to the end.
set radius [expr {40 * $dbu}]
dict for {cluster cells} $members {
    lassign [dict get $clusters $cluster] tx ty
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        set best {}
        dict for {y free} $spans {
            if {abs($y - $ty) > $radius} continue
            foreach span $free {
                lassign $span x0 x1
                if {$x1 - $x0 < $width} continue
                set x [expr {min(max($tx, $x0), $x1 - $width)}]
                set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
                if {$x < $x0} { incr x $site }
                if {$x + $width > $x1} continue
                set cost [expr {abs($x - $tx) + abs($y - $ty)}]
                if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x $y $span] }
            }
        }
        if {![llength $best] || [lindex $best 0] > $radius} {
            utl::error FLW 953 "spares: no free span for [$inst getName] within the radius of $cluster"
        }
        lassign $best cost x y span
        set free [dict get $spans $y]
        set at [lsearch -exact $free $span]
        lassign $span x0 x1
        set parts {}
        if {$x > $x0} { lappend parts [list $x0 $x] }
        if {$x + $width < $x1} { lappend parts [list [expr {$x + $width}] $x1] }
        dict set spans $y [lreplace $free $at $at {*}$parts]
        $inst setOrient [dict get $orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}

# Gates, ties and tie nets are held against repair. The spare flip-flops are
# left free for the tree stage, and their clock pin on the tie net keeps them
# out of the tree.
dict for {cluster cells} $members {
    foreach inst $cells {
        if {[lsearch -exact $flops $inst] < 0} {
            $inst setDoNotTouch 1
            incr held
        }
    }
}
dict for {cluster levels} $tie_nets {
    dict for {level net} $levels { $net setDoNotTouch 1 }
}
puts "spares: [dict size $clusters] clusters, [llength $spares] spares and [llength $ties] tie cells placed,\
    $held cells held, [llength $flops] flip-flops free"
