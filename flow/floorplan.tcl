# macros by the east edge in the configured arrangement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set gutter 40.0
set halo 10.0

proc to_dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# banks by name
set banks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_bank(\d)} [$inst getName] -> bank]} {
        utl::error FLW 901 "macro [$inst getName] belongs to no bank"
    }
    dict set banks $bank $inst
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
    utl::error FLW 902 "expected banks 0 to 3, found [lsort [dict keys $banks]]"
}

set master [[dict get $banks 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

proc snap_row {y} {
    upvar core_y0 core_y0 row_height row_height
    expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}
}
proc snap_site {x} {
    upvar core_x0 core_x0 site_width site_width
    expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}
}
set east_x [snap_site [expr {$core_x1 - $gutter - $macro_width}]]

# R0 keeps the pins on the south edge, MX turns them north
switch $::env(MACRO_ARRANGEMENT) {
    column {
        # one column by the east edge, the height beside the macros shared as
        # channel A, middle region and channel B in the ratio 1:2:1
        set free [expr {$core_y1 - $core_y0 - 4 * $macro_height}]
        set channel [expr {0.25 * $free}]
        set middle [expr {0.5 * $free}]
        set bank3_y $core_y0
        set bank2_y [snap_row [expr {$bank3_y + $macro_height + $channel}]]
        set bank1_y [snap_row [expr {$bank2_y + $macro_height + $middle}]]
        set bank0_y [expr {$core_y1 - $macro_height}]
        set bank0_y [expr {$core_y0 + floor(($bank0_y - $core_y0) / 0.005) * 0.005}]
        set bank1_y [expr {min($bank1_y, $bank0_y - $channel)}]
        set plan [list 0 $east_x $bank0_y R0  1 $east_x $bank1_y MX  2 $east_x $bank2_y R0  3 $east_x $bank3_y MX]
    }
    adjacent - apart {
        # two pairs, each facing across its own channel, both centred on the
        # core's height or flush with its north edge: banks 0 and 1 by the east
        # edge, banks 2 and 3 either west of them beyond a middle region or by
        # the west edge, with a gutter as wide as the east one
        set channel $::env(MACRO_CHANNEL)
        set pair_height [expr {2 * $macro_height + $channel}]
        if {$::env(MACRO_ROW) eq "north"} {
            # the upper banks flush with the core's north edge
            set high_y [expr {$core_y0 + floor(($core_y1 - $macro_height - $core_y0) / 0.005) * 0.005}]
            set low_y [snap_row [expr {$high_y - $channel - $macro_height}]]
        } else {
            set low_y [snap_row [expr {($core_y0 + $core_y1 - $pair_height) / 2}]]
            set high_y [snap_row [expr {$low_y + $macro_height + $channel}]]
        }
        if {$::env(MACRO_ARRANGEMENT) eq "adjacent"} {
            set west_x [snap_site [expr {$east_x - $::env(MACRO_MIDDLE) - $macro_width}]]
        } else {
            set west_x [expr {$core_x0 + ceil($gutter / $site_width) * $site_width}]
        }
        set plan [list 0 $east_x $high_y R0  1 $east_x $low_y MX  2 $west_x $high_y R0  3 $west_x $low_y MX]
    }
    default { utl::error FLW 903 "unknown MACRO_ARRANGEMENT $::env(MACRO_ARRANGEMENT)" }
}
foreach {bank x y orient} $plan {
    set inst [dict get $banks $bank]
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [to_dbu $x] - [$box xMin]}] [expr {2 * [to_dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %s bank %d at %.2f %.2f %s" [$inst getName] $bank \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orient]
}

# keep-outs: a halo round each macro and the whole of each gutter
foreach bank {0 1 2 3} {
    set box [[dict get $banks $bank] getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - [to_dbu $halo], [$core xMin])}] \
        [expr {max([$box yMin] - [to_dbu $halo], [$core yMin])}] \
        [expr {min([$box xMax] + [to_dbu $halo], [$core xMax])}] \
        [expr {min([$box yMax] + [to_dbu $halo], [$core yMax])}]
}
odb::dbBlockage_create $block [to_dbu [expr {$east_x + $macro_width}]] [$core yMin] [$core xMax] [$core yMax]
if {$::env(MACRO_ARRANGEMENT) eq "apart"} {
    odb::dbBlockage_create $block [$core xMin] [$core yMin] [to_dbu $west_x] [$core yMax]
}

# The placer fills the channels with logic that does not belong there, and
# global routing then overflows at their mouths. A soft blockage keeps global
# placement out; the slice registers are placed before it, and legalization
# may still use the rows.
if {$::env(CHANNEL_SOFT_BLOCKAGE)} {
    foreach {upper lower} {0 1 2 3} {
        set top_box [[dict get $banks $upper] getBBox]
        set bottom_box [[dict get $banks $lower] getBBox]
        set channel_box [odb::dbBlockage_create $block [$top_box xMin] [expr {[$bottom_box yMax] + [to_dbu $halo]}] \
            [$top_box xMax] [expr {[$top_box yMin] - [to_dbu $halo]}]]
        $channel_box setSoft
    }
}
