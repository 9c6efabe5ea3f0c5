# macro column near the east edge, clock pin at the south centre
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

# The space left beside the four macros is shared as channel A, middle region
# and channel B in the ratio 1:2:1.
set free [expr {$core_y1 - $core_y0 - 4 * $macro_height}]
set channel [expr {0.25 * $free}]
set middle [expr {0.5 * $free}]
set column_x [expr {$core_x0 + floor(($core_x1 - $gutter - $macro_width - $core_x0) / $site_width) * $site_width}]

proc snap_row {y} {
    upvar core_y0 core_y0 row_height row_height
    expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}
}
set bank3_y $core_y0
set bank2_y [snap_row [expr {$bank3_y + $macro_height + $channel}]]
set bank1_y [snap_row [expr {$bank2_y + $macro_height + $middle}]]
set bank0_y [expr {$core_y1 - $macro_height}]
set bank0_y [expr {$core_y0 + floor(($bank0_y - $core_y0) / 0.005) * 0.005}]
set bank1_y [expr {min($bank1_y, $bank0_y - $channel)}]

# R0 keeps the pins on the south edge, MX turns them north
set plan [list 0 $bank0_y R0  1 $bank1_y MX  2 $bank2_y R0  3 $bank3_y MX]
foreach {bank y orient} $plan {
    set inst [dict get $banks $bank]
    $inst setOrient $orient
    $inst setLocation [to_dbu $column_x] [to_dbu $y]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [to_dbu $column_x] - [$box xMin]}] [expr {2 * [to_dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %s bank %d at %.2f %.2f %s" [$inst getName] $bank \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $orient]
}

# keep-outs: a halo round each macro and the whole east gutter
foreach bank {0 1 2 3} {
    set box [[dict get $banks $bank] getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - [to_dbu $halo], [$core xMin])}] \
        [expr {max([$box yMin] - [to_dbu $halo], [$core yMin])}] \
        [$core xMax] \
        [expr {min([$box yMax] + [to_dbu $halo], [$core yMax])}]
}
odb::dbBlockage_create $block [to_dbu [expr {$column_x + $macro_width}]] [$core yMin] [$core xMax] [$core yMax]
