# Pins keep the names, sides, layers and order of the reference abstract,
# and where the outline is kept, their places too. Otherwise each edge's pins
# keep the reference's spacing, squeezed only where the interface's window is
# shorter, and are centred in that window, which follows the macro column and
# the outline by query.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# reference pins
set file [open $::env(PIN_REFERENCE_LEF)]
set pins {}
set name ""
set layer ""
foreach line [split [read $file] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        SIZE { set old_width [lindex $fields 1]; set old_height [lindex $fields 3] }
        PIN { set name [lindex $fields 1]; set layer "" }
        LAYER { set layer [lindex $fields 1] }
        RECT {
            if {$name ne "" && [$block findBTerm $name] ne "NULL"
                    && [[$block findBTerm $name] getSigType] ni {POWER GROUND}} {
                lappend pins [list $name $layer {*}[lrange $fields 1 4]]
                set name ""
            }
        }
        END { if {[lindex $fields 1] eq $name} { set name "" } }
    }
}
close $file
if {[llength $pins] != [llength [lsearch -all -inline -not -regexp \
        [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]} {
    utl::error FLW 911 "pins: the reference places [llength $pins] of the block's signal pins"
}

# A kept outline keeps every pin at its released place, shape for shape.
if {abs($old_width - $die_width) < 0.001 && abs($old_height - $die_height) < 0.001} {
    foreach pin $pins {
        lassign $pin name layer x1 y1 x2 y2
        place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
    }
    puts "pins: [llength $pins] placed at their places in the reference, whose outline is kept"
    return
}

# side, position along it and size across and into the die
set placed [dict create]
foreach pin $pins {
    lassign $pin name layer x1 y1 x2 y2
    if {$y1 == 0} {
        dict lappend placed bottom [list [expr {($x1 + $x2) / 2}] $name $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    } elseif {$y2 == $old_height} {
        dict lappend placed top [list [expr {($x1 + $x2) / 2}] $name $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    } elseif {$x1 == 0} {
        dict lappend placed left [list [expr {($y1 + $y2) / 2}] $name $layer [expr {$y2 - $y1}] [expr {$x2 - $x1}]]
    } elseif {$x2 == $old_width} {
        dict lappend placed right [list [expr {($y1 + $y2) / 2}] $name $layer [expr {$y2 - $y1}] [expr {$x2 - $x1}]]
    } else {
        utl::error FLW 912 "pins: $name touches no edge of the reference"
    }
}

# interface windows: fill port on the north edge just west of the macros,
# keyer on the east edge beside the middle region of the column or beside a
# pair, register port on the west edge, core reset, test and scan on the south
# edge west of the clock
set column_x $die_width
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set column_x [expr {min($column_x, double([$box xMin]) / $dbu)}]
    regexp {u_bank(\d)} [$inst getName] -> bank
    set bottom($bank) [expr {double([$box yMin]) / $dbu}]
    set top($bank) [expr {double([$box yMax]) / $dbu}]
}
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]
switch $::env(KEYER_WINDOW) {
    middle { set keyer [list [expr {$top(2) + 20}] [expr {$bottom(1) - 20}]] }
    channel { set keyer [list [expr {$top(1) + 20}] [expr {$bottom(0) - 20}]] }
    south { set keyer [list [expr {$core_y0 + 20}] [expr {$bottom(1) - 20}]] }
    default { utl::error FLW 914 "unknown KEYER_WINDOW $::env(KEYER_WINDOW)" }
}
if {$::env(MACRO_ARRANGEMENT) eq "apart"} {
    set column_x [expr {double([[[$block findInst u_tile_ram.u_bank0.u_macro] getBBox] xMin]) / $dbu}]
}
# Where a pair stands by the west edge, the register port moves north of it,
# so that its wires need not pass through channel B.
set register [list [expr {0.2 * $die_height}] [expr {0.8 * $die_height}]]
if {$::env(MACRO_ARRANGEMENT) eq "apart"} {
    set register [list [expr {$top(2) + 20}] [expr {$die_height - 20}]]
}
set centre [expr {round($die_width / 2 / 0.48) * 0.48}]
switch $::env(CLOCK_PIN) {
    centre {}
    middle {
        # under the middle region between the pairs
        set middle_x0 [expr {double([[[$block findInst u_tile_ram.u_bank2.u_macro] getBBox] xMax]) / $dbu}]
        set middle_x1 [expr {double([[[$block findInst u_tile_ram.u_bank0.u_macro] getBBox] xMin]) / $dbu}]
        set centre [expr {round(($middle_x0 + $middle_x1) / 2 / 0.48) * 0.48}]
    }
    sinks {
        # Under the clock sinks' centroid of the global placement, moved clear
        # of the macro columns with their keep-outs, so that the trunk's spine
        # runs straight north to its centre buffer.
        set sum 0.0
        set count 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^sg13g2_(s?dfrbp|slgcp)} [$master getName]]} {
                set box [$inst getBBox]
                set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                incr count
            }
        }
        set sink_x [expr {$sum / $count}]
        set clear 10.0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set low [expr {double([$box xMin]) / $dbu - 10 - $clear}]
            set high [expr {double([$box xMax]) / $dbu + 10 + $clear}]
            if {$sink_x > $low && $sink_x < $high} {
                set sink_x [expr {$sink_x - $low < $high - $sink_x ? $low : $high}]
            }
        }
        set centre [expr {round($sink_x / 0.48) * 0.48}]
        puts [format "pins: clock sinks' centroid at x = %.2f um over %d sinks, clock pin at %.2f um" \
            [expr {$sum / $count}] $count $centre]
    }
    default { utl::error FLW 916 "unknown CLOCK_PIN $::env(CLOCK_PIN)" }
}
set window [dict create \
    top [list [expr {$column_x - 300}] [expr {$column_x - 10}]] \
    right $keyer \
    left $register \
    bottom [list [expr {$centre - 400}] [expr {$centre - 20}]]]

# a window must run upwards and hold the side's pins at the pin pitch
dict for {side entries} $placed {
    lassign [dict get $window $side] low high
    set pitch [expr {$side in {bottom top} ? 0.48 : 0.42}]
    if {$high - $low < [llength $entries] * $pitch} {
        utl::error FLW 915 [format "pins: the %s window %.2f to %.2f um cannot hold %d pins" $side $low $high [llength $entries]]
    }
}

set count 0
dict for {side entries} $placed {
    set horizontal [expr {$side in {bottom top}}]
    set pitch [expr {$horizontal ? 0.48 : 0.42}]
    set entries [lsort -real -index 0 $entries]
    if {$side eq "bottom"} {
        if {[lindex $entries end 1] ne "clk"} { utl::error FLW 913 "pins: clk is not the east end of the south pins" }
        lassign [lindex $entries end] along name layer across depth
        place_pin -pin_name clk -layer $layer -location [list $centre 0] -pin_size [list $across $depth] \
            -force_to_die_boundary
        incr count
        set entries [lrange $entries 0 end-1]
    }
    lassign [dict get $window $side] low high
    set first [lindex $entries 0 0]
    set span [expr {[lindex $entries end 0] - $first}]
    set room [expr {$high - $low}]
    set scale [expr {$span > $room ? $room / $span : 1.0}]
    set start [expr {$low + ($room - $span * $scale) / 2}]
    set last -1e9
    foreach entry $entries {
        lassign $entry along name layer across depth
        set position [expr {$start + ($along - $first) * $scale}]
        set position [expr {max(round($position / $pitch), round($last / $pitch) + 1) * $pitch}]
        set last $position
        switch $side {
            bottom { set location [list $position 0] ; set size [list $across $depth] }
            top    { set location [list $position $die_height] ; set size [list $across $depth] }
            left   { set location [list 0 $position] ; set size [list $depth $across] }
            right  { set location [list $die_width $position] ; set size [list $depth $across] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr count
    }
    puts [format "pins: %s %d in %.2f to %.2f um, spacing scaled by %.3f" $side [llength $entries] $low $high $scale]
}
puts "pins: $count placed in the order of the reference"
