# clk trunk: a root buffer at the south pin and a spine to a buffer at the
# core's mid-height, from which the tree builder balances every sink, gated or not
set block [ord::get_db_block]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster sg13g2_buf_8]

set clock_net [$block findNet clk]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Where the clock pin stands apart from the die's centre, the centre buffer
# stands over it, at the middle region's mid-height or at the sinks' centroid.
if {$::env(CLOCK_PIN) ne "centre"} {
    set centre_x $pin_x
}
if {$::env(CLOCK_PIN) eq "sinks"} {
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(s?dfrbp|slgcp)} [$master getName]]} {
            set box [$inst getBBox]
            set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    set centre_y [expr {round($sum / $count)}]
}

set sinks [$clock_net getITerms]

foreach {name x y} [list clk_trunk_root $pin_x [expr {[$core yMin] + 2 * [$master getHeight]}] \
        clk_trunk_centre $centre_x $centre_y] {
    set inst [odb::dbInst_create $block $master u_$name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
}
[[$block findInst u_clk_trunk_root] findITerm A] connect $clock_net
[[$block findInst u_clk_trunk_centre] findITerm A] connect [$block findNet clk_trunk_root]

# every sink moves to the centre buffer
set centre_net [$block findNet clk_trunk_centre]
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $centre_net
}
# The builder keeps held cells, so the trunk stays as drawn. Cells and nets
# differ in name, since a netlist reader refuses a cell named as a signal.
foreach name {u_clk_trunk_root u_clk_trunk_centre} { [$block findInst $name] setDoNotTouch 1 }
global_connect
puts "clock trunk: [llength $sinks] sinks on clk_trunk_centre"
