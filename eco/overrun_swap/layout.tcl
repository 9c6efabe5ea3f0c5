# metal-only ECO of release 1.3 on the routed database of release 1.2
read_db $::env(ECO_START_DB)
source $::env(FLOW_DIR)/eco_timing.tcl
eco_load_timing $::env(ECO_SLOW_SPEF) $::env(ECO_FAST_SPEF)
eco_report $::env(REPORTS_DIR)/eco_before.txt "release 1.2, extracted parasitics"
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

set metal_reach_um $::env(METAL_REACH_UM)
set metal_top_layer $::env(METAL_TOP_LAYER)
source [file join [file dirname [info script]] change.tcl]

# A net that only gains a pin keeps its wire and gets a branch to it; one that
# loses a pin is routed again from scratch, on the lower layers.
foreach net $metal_lost {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(METAL_TOP_LAYER)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_congestion.rpt

# The detailed router moves routed neighbours out of a new wire's way, also
# nets under do-not-touch, and may take them to any layer of their guides.
# Every net near the changed nets' guides with wire or guides above the
# changed nets' top layer therefore lends its wire to the block while its
# shapes stand as special wiring, which the router never moves, and takes it
# back after routing. The others may move, on the layers that change anyway.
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
    if {$wire eq "NULL" || [$net isSpecial] || [lsearch -exact $metal_nets $net] >= 0 || ![near_guides [$wire getBBox]]} continue
    if {![metal_above_top $net]} {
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
puts "metal: [llength $metal_nets] nets routed again, [expr {[llength $lent] / 4}] neighbours held as special wiring,\
    $movable free to move below $::env(METAL_TOP_LAYER)"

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
foreach inst $metal_spares { $inst setDoNotTouch 1 }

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
