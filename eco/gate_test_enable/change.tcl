# gate-level change of release 4.1 on the routed 4.0 database, by query;
# sourced by the layout script, which sets metal_reach_um first
set metal_block [ord::get_db_block]
set metal_dbu [$metal_block getDbUnitsPerMicron]
set metal_shape [odb::dbShape]
set metal_shapes [odb::dbWireShapeItr]

proc metal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "metal: [$inst getName] has no output"
}

proc metal_pin_name {iterm} {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

# a buffer or inverter of a tree: 0 for a buffer, 1 for an inverter, else -1
proc metal_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_\d+$} $master]} { return 0 }
    if {[regexp {^sg13g2_inv_\d+$} $master]} { return 1 }
    return -1
}

proc metal_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}

proc metal_is_sce {iterm} {
    expr {[string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SCE"}
}

# the buffer tree of a port: net -> inversions from the port
proc metal_tree {port} {
    set root [[$::metal_block findBTerm $port] getNet]
    set tree [dict create $root 0]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [metal_sinks $net] {
            set kind [metal_repeater [$iterm getInst]]
            if {$kind < 0} continue
            set out [[metal_output [$iterm getInst]] getNet]
            if {$out eq "NULL"} continue
            dict set tree $out [expr {[dict get $tree $net] + $kind}]
            lappend queue $out
        }
    }
    return $tree
}

# the gates and the two trees
set metal_gates {}
foreach inst [$metal_block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { lappend metal_gates $inst }
}
set test_tree [metal_tree test_mode]
set scan_tree [metal_tree scan_en]
puts "metal: [llength $metal_gates] clock gates, test_mode tree of [dict size $test_tree] nets,\
    scan_en tree of [dict size $scan_tree] nets"
dict for {net inversions} $scan_tree {
    if {$inversions} { error "metal: [$net getName] of the scan_en tree is inverted" }
}
foreach gate $metal_gates {
    set net [[$gate findITerm SCE] getNet]
    if {![dict exists $test_tree $net]} { error "metal: [$gate getName]/SCE is not on the test_mode tree" }
    if {[dict get $test_tree $net] % 2} { error "metal: [$gate getName]/SCE is inverted from test_mode" }
}

# Pins of a net's subtree that are neither SCE pins nor tree inputs; these
# stay on test_mode (the reset synchronizers' bypass selects).
proc metal_others {net} {
    set others {}
    foreach iterm [metal_sinks $net] {
        if {[metal_is_sce $iterm]} continue
        set inst [$iterm getInst]
        if {[metal_repeater $inst] >= 0 && [[metal_output $inst] getNet] ne "NULL"} {
            lappend others {*}[metal_others [[metal_output $inst] getNet]]
        } else {
            lappend others [metal_pin_name $iterm]
        }
    }
    return $others
}

# inversions from a pin's net down to every SCE pin of its subtree
proc metal_parity {net inversions} {
    set found {}
    foreach iterm [metal_sinks $net] {
        if {[metal_is_sce $iterm]} {
            lappend found [list [metal_pin_name $iterm] $inversions]
            continue
        }
        set inst [$iterm getInst]
        set kind [metal_repeater $inst]
        if {$kind >= 0} { lappend found {*}[metal_parity [[metal_output $inst] getNet] [expr {$inversions + $kind}]] }
    }
    return $found
}

# Re-driven points, from the root down: a tree input whose subtree drives SCE
# pins alone moves whole, and a net that also leads to a bypass select is split.
set metal_points {}
proc metal_split {net} {
    foreach iterm [metal_sinks $net] {
        set inst [$iterm getInst]
        if {[metal_is_sce $iterm]} {
            lappend ::metal_points $iterm
        } elseif {[metal_repeater $inst] >= 0 && [[metal_output $inst] getNet] ne "NULL"} {
            set out [[metal_output $inst] getNet]
            if {![llength [metal_others $out]]} {
                lappend ::metal_points $iterm
            } else {
                metal_split $out
            }
        }
    }
}
set test_root [[$metal_block findBTerm test_mode] getNet]
set kept [metal_others $test_root]
puts "metal: test_mode keeps [join [lsort $kept] {, }]"
metal_split $test_root

set sce_count 0
foreach point $metal_points {
    if {[metal_is_sce $point]} {
        set below [list [list [metal_pin_name $point] 0]]
    } else {
        set inst [$point getInst]
        set below [metal_parity [[metal_output $inst] getNet] [metal_repeater $inst]]
    }
    foreach item $below {
        lassign $item pin inversions
        if {$inversions % 2} { error "metal: re-driving [metal_pin_name $point] gives $pin an odd number of inversions" }
    }
    incr sce_count [llength $below]
    puts "metal: point [metal_pin_name $point] on [[$point getNet] getName], [llength $below] SCE pins below,\
        inversions [lsort -unique [lmap item $below {lindex $item 1}]]"
}
if {$sce_count != [llength $metal_gates]} { error "metal: the points reach $sce_count SCE pins, not [llength $metal_gates]" }

proc metal_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::metal_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::metal_dbu}]
}

# distance from a pin to the nearest shape of a net's wire
proc metal_wire_distance {point net} {
    lassign $point x y
    set best Inf
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $best }
    $::metal_shapes begin $wire
    while {[$::metal_shapes next $::metal_shape]} {
        set dx [expr {max(0.0, [$::metal_shape xMin] / $::metal_dbu - $x, $x - [$::metal_shape xMax] / $::metal_dbu)}]
        set dy [expr {max(0.0, [$::metal_shape yMin] / $::metal_dbu - $y, $y - [$::metal_shape yMax] / $::metal_dbu)}]
        set best [expr {min($best, $dx + $dy)}]
    }
    return $best
}

# the top routing level of a net's wire
proc metal_top_of {net} {
    set top 0
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    $::metal_shapes begin $wire
    while {[$::metal_shapes next $::metal_shape]} {
        if {[$::metal_shape isVia]} {
            set via [expr {[$::metal_shape getTechVia] ne "NULL" ? [$::metal_shape getTechVia] : [$::metal_shape getVia]}]
            set level [[$via getTopLayer] getRoutingLevel]
        } else {
            set level [[$::metal_shape getTechLayer] getRoutingLevel]
        }
        set top [expr {max($top, $level)}]
    }
    return $top
}

# Each point joins the nearest scan_en net below the kit's fanout limit of 8,
# in the order of the points' names. A net with wire above the change's top
# layer is passed over, because the router may drop a via onto its upper run.
set metal_top_level [[[$metal_block getTech] findLayer $metal_top_layer] getRoutingLevel]
set metal_fanout 8
set room [dict create]
dict for {net inversions} $scan_tree {
    dict set room $net [expr {$metal_fanout - [llength [metal_sinks $net]]}]
}
set metal_joins {}
foreach point [lsort -command {apply {{a b} {string compare [metal_pin_name $a] [metal_pin_name $b]}}} $metal_points] {
    set centre [metal_centre $point]
    set best ""
    dict for {net free} $room {
        if {$free < 1 || [metal_top_of $net] > $metal_top_level} continue
        set distance [metal_wire_distance $centre $net]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > $metal_reach_um} {
        error "metal: no scan_en net with room within $metal_reach_um um of [metal_pin_name $point]"
    }
    dict incr room $best -1
    lappend metal_joins $point $best $best_distance
    puts [format "metal: %s joins %s (%d of %d sinks after), %.1f um from its wire" [metal_pin_name $point] [$best getName] \
        [expr {$metal_fanout - [dict get $room $best]}] $metal_fanout $best_distance]
}

proc metal_guides_above_top {net} {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > $::metal_top_level} { return 1 }
    }
    return 0
}

# A net's wire as the router wrote it: each path one segment, one via or one
# patch. Anything else stops the change.
proc metal_atoms {net} {
    set atoms {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set atom {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH} {
            if {[llength $atom]} { lappend atoms $atom }
            set atom [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lappend atom point [$decoder getPoint]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend atom via [[$decoder getTechVia] getName]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lappend atom rect [$decoder getRect]
        } elseif {$op == $odb::dbWireDecoder_ITERM || $op == $odb::dbWireDecoder_BTERM} {
            continue
        } else {
            error "metal: [$net getName] has a wire item ($op) that the change cannot copy"
        }
    }
    if {[llength $atom]} { lappend atoms $atom }
    set items {}
    foreach atom $atoms {
        lassign $atom - layer type
        if {$type ne "ROUTED"} { error "metal: [$net getName] has $type wire" }
        set rest [lrange $atom 3 end]
        set kinds [lmap {key value} $rest {set key}]
        if {$kinds eq "point point"} {
            lassign [lindex $rest 1] x1 y1
            lassign [lindex $rest 3] x2 y2
            if {$x2 eq "*" || $y2 eq "*"} { error "metal: unexpected point in [$net getName]" }
            lappend items [list segment $layer $x1 $y1 $x2 $y2]
        } elseif {$kinds eq "point via"} {
            lassign [lindex $rest 1] x y
            set via [[$::metal_block getTech] findVia [lindex $rest 3]]
            lappend items [list via $layer $x $y [lindex $rest 3] [[$via getTopLayer] getName]]
        } elseif {$kinds eq "point rect"} {
            lassign [lindex $rest 1] x y
            lappend items [list rect $layer $x $y [lindex $rest 3]]
        } else {
            error "metal: [$net getName] has a path ($kinds) that the change cannot copy"
        }
    }
    return $items
}

# (layer x y) places where an item can meet another
proc metal_ends {item} {
    switch [lindex $item 0] {
        segment { lassign $item - layer x1 y1 x2 y2; return [list [list $layer $x1 $y1] [list $layer $x2 $y2]] }
        via { lassign $item - layer x y - top; return [list [list $layer $x $y] [list $top $x $y]] }
        rect { lassign $item - layer x y; return [list [list $layer $x $y]] }
    }
}

# the site of an item at which a place touches it, or "" where it does not
proc metal_site {item place} {
    lassign $place layer x y
    switch [lindex $item 0] {
        segment {
            lassign $item - own x1 y1 x2 y2
            if {$own ne $layer} { return "" }
            if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} { return "$x,$y" }
        }
        via {
            lassign $item - bottom vx vy - top
            if {$x == $vx && $y == $vy && ($layer eq $bottom || $layer eq $top)} { return $layer }
        }
        rect {
            lassign $item - own rx ry
            if {$own eq $layer && $x == $rx && $y == $ry} { return "patch" }
        }
    }
    return ""
}

# Prunes a net's wire down to what joins its pins: a segment or via that meets
# the rest at one site only, and touches no pin, goes, until none is left;
# patches go with the items they sit on. Returns the items that go.
proc metal_prune {net} {
    set items [metal_atoms $net]
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
    set count [llength $items]
    set kept [lrepeat $count 1]
    set changed 1
    while {$changed} {
        set changed 0
        for {set i 0} {$i < $count} {incr i} {
            set item [lindex $items $i]
            if {![lindex $kept $i] || [lindex $item 0] eq "rect"} continue
            set sites {}
            foreach place [metal_ends $item] {
                lassign $place layer x y
                if {$layer ne "Metal1"} continue
                foreach box $pins {
                    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { lappend sites pin }
                }
            }
            if {[llength $sites]} continue
            for {set j 0} {$j < $count} {incr j} {
                if {$j == $i || ![lindex $kept $j] || [lindex $items $j 0] eq "rect"} continue
                set other [lindex $items $j]
                foreach place [metal_ends $other] {
                    set site [metal_site $item $place]
                    if {$site ne ""} { lappend sites $site }
                }
                foreach place [metal_ends $item] {
                    if {[metal_site $other $place] ne ""} { lappend sites [lindex $place 0],[lindex $place 1],[lindex $place 2] }
                }
            }
            if {[llength [lsort -unique [metal_sites_merged $item $sites]]] <= 1} {
                lset kept $i 0
                set changed 1
            }
        }
    }
    # Nothing above the top layer goes: a dead piece there stays as a stub,
    # with the dead pieces on the top layer that it stands on.
    set above {}
    for {set i 0} {$i < $count} {incr i} {
        if {![lindex $kept $i] && [metal_level [lindex $items $i]] > $::metal_top_level} { lappend above $i }
    }
    foreach i $above { lset kept $i 1 }
    for {set i 0} {$i < $count} {incr i} {
        set item [lindex $items $i]
        if {[lindex $kept $i] || [metal_level $item] != $::metal_top_level} continue
        foreach j $above {
            foreach place [metal_ends $item] {
                if {[metal_site [lindex $items $j] $place] ne ""} { lset kept $i 1 }
            }
        }
    }
        set ::metal_stubs [expr {$::metal_stubs + [llength $above]}]

    # A via left with no wire on one of its metals, above the pins, would
    # break the metal's minimum area: the shortest dead segment it stood on
    # stays with it.
    for {set i 0} {$i < $count} {incr i} {
        set item [lindex $items $i]
        if {![lindex $kept $i] || [lindex $item 0] ne "via"} continue
        lassign $item - bottom x y - top
        foreach layer [list $bottom $top] {
            if {$layer eq "Metal1"} continue
            set place [list $layer $x $y]
            set covered 0
            set shortest ""
            for {set j 0} {$j < $count} {incr j} {
                set other [lindex $items $j]
                if {[lindex $other 0] eq "via" || [metal_site $other $place] eq ""} continue
                if {[lindex $kept $j]} { set covered 1; break }
                if {[lindex $other 0] eq "segment"} {
                    lassign $other - - x1 y1 x2 y2
                    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
                    if {$shortest eq "" || $length < $shortest_length} { set shortest $j; set shortest_length $length }
                }
            }
            if {!$covered && $shortest ne ""} {
                lset kept $shortest 1
                incr ::metal_stubs
            }
        }
    }

    for {set i 0} {$i < $count} {incr i} {
        set item [lindex $items $i]
        if {[lindex $item 0] ne "rect"} continue
        set held 0
        for {set j 0} {$j < $count} {incr j} {
            if {[lindex $kept $j] && [lindex $items $j 0] ne "rect" && [metal_site [lindex $items $j] [lindex [metal_ends $item] 0]] ne ""} { set held 1 }
        }
        lset kept $i $held
    }
    set gone {}
    set keep {}
    for {set i 0} {$i < $count} {incr i} {
        if {[lindex $kept $i]} { lappend keep [lindex $items $i] } else { lappend gone [lindex $items $i] }
    }
    metal_connected $net $keep
    metal_encode $net $keep
    return $gone
}

# the routing level of a piece: its metal, or the upper metal of a via
proc metal_level {item} {
    set tech [$::metal_block getTech]
    if {[lindex $item 0] eq "via"} { return [[$tech findLayer [lindex $item 5]] getRoutingLevel] }
    return [[$tech findLayer [lindex $item 1]] getRoutingLevel]
}

# one site for each place of contact, however it was found
proc metal_sites_merged {item sites} {
    set merged {}
    foreach site $sites {
        if {$site eq "pin" || $site eq "patch"} { lappend merged $site; continue }
        set parts [split $site ,]
        if {[llength $parts] == 3} {
            lassign $parts layer x y
            set site [metal_site $item [list $layer $x $y]]
        }
        lappend merged $site
    }
    return $merged
}

# every pin of the net on one piece of the kept wire
proc metal_connected {net items} {
    set count [llength $items]
    set group [dict create 0 0]
    set queue [list 0]
    while {[llength $queue]} {
        set i [lindex $queue 0]
        set queue [lrange $queue 1 end]
        for {set j 0} {$j < $count} {incr j} {
            if {[dict exists $group $j]} continue
            set touch 0
            foreach place [metal_ends [lindex $items $j]] {
                if {[metal_site [lindex $items $i] $place] ne ""} { set touch 1 }
            }
            foreach place [metal_ends [lindex $items $i]] {
                if {[metal_site [lindex $items $j] $place] ne ""} { set touch 1 }
            }
            if {$touch} { dict set group $j 0; lappend queue $j }
        }
    }
    if {[dict size $group] != $count} { error "metal: the pruned wire of [$net getName] falls apart" }
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set found 0
        foreach item $items {
            foreach place [metal_ends $item] {
                lassign $place layer x y
                if {$layer eq "Metal1" && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set found 1 }
            }
        }
        if {!$found} { error "metal: the pruned wire of [$net getName] misses [metal_pin_name $iterm]" }
    }
}

proc metal_encode {net items} {
    set tech [$::metal_block getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    foreach item $items {
        set layer [$tech findLayer [lindex $item 1]]
        $encoder newPath $layer ROUTED
        switch [lindex $item 0] {
            segment {
                lassign $item - - x1 y1 x2 y2
                $encoder addPoint $x1 $y1
                $encoder addPoint $x2 $y2
            }
            via {
                lassign $item - - x y name
                $encoder addPoint $x $y
                $encoder addTechVia [$tech findVia $name]
            }
            rect {
                lassign $item - - x y rect
                $encoder addPoint $x $y
                $encoder addRect {*}$rect
            }
        }
    }
    $encoder end
}

if {[info exists metal_query_only] && $metal_query_only} { return }

# the edit: each point leaves the test_mode tree for its scan_en net
set metal_nets {}
set metal_lost {}
set metal_marks [dict create]
foreach {point net distance} $metal_joins {
    set old [$point getNet]
    foreach item [list $old $net] {
        if {![dict exists $metal_marks $item]} { dict set metal_marks $item [$item isDoNotTouch] }
        $item setDoNotTouch 0
    }
    $point disconnect
    $point connect $net
    lappend metal_nets $old $net
    lappend metal_lost $old
    puts "metal: [metal_pin_name $point] moved from [$old getName] to [$net getName]"
}
set metal_nets [lsort -unique $metal_nets]
set metal_lost [lsort -unique $metal_lost]

# A net that loses pins keeps its wire less the branches to them, and the
# change needs the layers of what goes. A net that gains a pin keeps its wire
# and takes a branch on those layers.
set metal_stubs 0
set metal_removed_level 0
foreach net $metal_lost {
    set gone [metal_prune $net]
    set layers [dict create]
    foreach item $gone {
        dict incr layers [lindex $item 1]
        if {[lindex $item 0] eq "via"} { dict incr layers [lindex $item 5] }
    }
    dict for {name count} $layers {
        set metal_removed_level [expr {max($metal_removed_level, [[[$metal_block getTech] findLayer $name] getRoutingLevel])}]
    }
    puts "metal: [$net getName] loses [llength $gone] wire items, on [join [lsort [dict keys $layers]] {, }]"
}
if {$metal_removed_level > $metal_top_level} { error "metal: wire above $metal_top_layer was removed" }
puts "metal: the change takes the layers up to $metal_top_layer; $metal_stubs dead pieces stay as stubs"

# buffers of the test_mode tree left without a load
set metal_open {}
dict for {net inversions} $test_tree {
    if {[llength [metal_sinks $net]] == 0} {
        foreach iterm [$net getITerms] { lappend metal_open [[$iterm getInst] getName] }
    }
}
puts "metal: [llength $metal_open] buffers of the test_mode tree left without a load[expr {[llength $metal_open] ? ": [join $metal_open {, }]" : ""}]"
foreach net $metal_nets {
    set sinks [llength [metal_sinks $net]]
    if {$sinks > $metal_fanout} { error "metal: [$net getName] drives $sinks pins" }
}
