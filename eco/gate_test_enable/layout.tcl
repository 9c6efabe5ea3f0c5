# metal-only change of release 4.1 on the routed 4.0 database
read_db $::env(ECO_START_DB)
source $::env(FLOW_DIR)/eco_timing.tcl
eco_load_timing $::env(ECO_SLOW_SPEF) $::env(ECO_FAST_SPEF)
eco_report $::env(REPORTS_DIR)/eco_before.txt "release 4.0, extracted parasitics"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells as they stand, fill included
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/pre_global_route.tcl
global_route -start_incremental

# A point joins a scan_en net within the spare plan's reach, else a spare.
# Metal4 is the layer on which the branch of net1102 to u_cg_active leaves its
# Metal5 run. The one dead branch that leaves a run on Metal5 keeps its Metal5
# piece and Via4 as a stub, so that Via4 and all above keep every shape.
set metal_reach_um 165
set metal_top_layer Metal4
source [file join [file dirname [info script]] change.tcl]

# the new branches on the layers that the pruned wires leave
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$metal_top_layer
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_congestion.rpt

# The detailed router moves routed neighbours out of a new wire's way, also
# nets under do-not-touch, and may take them to any layer of their guides.
# Every net near the changed nets' guides with wire or guides above the
# change's top layer, and every pruned net, which is whole again, therefore
# lends its wire to the block while its shapes stand as special wiring, which
# the router never moves, and takes it back after routing. The others may
# move, on the layers that change anyway.
set margin [expr {20 * $dbu}]
set guide_boxes {}
foreach net $metal_nets {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guide_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
proc near_guides {box} {
    foreach guide $::guide_boxes {
        lassign $guide x0 y0 x1 y1
        if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} { return 1 }
    }
    return 0
}
set lent {}
set movable 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set pruned [expr {[lsearch -exact $metal_lost $net] >= 0}]
    if {!$pruned && ([lsearch -exact $metal_nets $net] >= 0 || ![near_guides [$wire getBBox]])} continue
    if {!$pruned && [metal_top_of $net] <= $metal_top_level && ![metal_guides_above_top $net]} {
        incr movable
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $metal_shapes begin $wire
    while {[$metal_shapes next $metal_shape]} {
        set shape $metal_shape
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    lappend lent $net $wire [$wire length] [$wire count]
    $wire detach
    $net setSpecial
}
puts "metal: [llength $metal_nets] nets change pins, [llength $metal_lost] of them pruned, [expr {[llength $lent] / 4}] neighbours held as special wiring,\
    $movable free to move up to $metal_top_layer"

detailed_route -output_drc $::env(REPORTS_DIR)/metal_drc.rpt -verbose 1
set antennas [check_antennas]
puts "metal: $antennas antenna violations after routing"
if {$antennas} { error "metal: antenna violations on the changed nets" }

foreach {net wire length count} $lent {
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
    $wire attach $net
    if {[$wire length] != $length || [$wire count] != $count} { error "metal: [$net getName] did not get its wire back whole" }
}
dict for {net mark} $metal_marks { $net setDoNotTouch $mark }

# no cell may have been added, removed, moved, turned or resized
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        puts "metal: $name added"
        incr changed
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        puts "metal: $name moved or resized"
        incr changed
    }
    dict unset start_cells $name
}
dict for {name item} $start_cells {
    puts "metal: $name removed"
    incr changed
}
if {$changed} { error "metal: $changed cells added, removed, moved or resized" }

set listing [open $::env(REPORTS_DIR)/metal_changes.txt w]
foreach net $metal_nets {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    puts $listing "net [$net getName] [lsort $pins]"
}
close $listing
write_db $::env(ECO_OUTPUT_DB)
