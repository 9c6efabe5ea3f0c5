# slice registers to their planned sites, held there for the rest of the flow
source $::env(FLOW_DIR)/slice_plan.tcl
source $::env(FLOW_DIR)/slice_index.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set index [slice_instances]
set core [$block getCoreArea]

# anchors from the placed macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_bank(\d)} [$inst getName] -> bank]} {
        set macro($bank) [$inst getBBox]
    }
}
# The fold stages face the west edge of bank 0, FOLD_CLEARANCE away, or the
# west edge of the westmost macro where the pairs stand side by side.
if {$::env(MACRO_ARRANGEMENT) eq "adjacent"} {
    set fold_x [tcl::mathfunc::min {*}[lmap bank {0 1 2 3} {$macro($bank) xMin}]]
} else {
    set fold_x [expr {[$macro(0) xMin] - round($::env(FOLD_CLEARANCE) * $dbu)}]
}
# at the core's mid-height, or at that of the band under the pairs where they
# stand by the north edge
set fold_y [expr {([$core yMin] + [$core yMax]) / 2}]
if {$::env(MACRO_ROW) eq "north"} {
    set fold_y [expr {([$core yMin] + [$macro(1) yMin] - round(10 * $dbu)) / 2}]
}
set anchor(fold) [list $fold_x $fold_y]
set anchor(bank0) [list [$macro(0) xMin] [$macro(0) yMin]]
set anchor(bank1) [list [$macro(1) xMin] [$macro(1) yMax]]
set anchor(bank2) [list [$macro(2) xMin] [$macro(2) yMin]]
set anchor(bank3) [list [$macro(3) xMin] [$macro(3) yMax]]
set anchor(channel_a) [list [$macro(0) xMin] [expr {([$macro(1) yMax] + [$macro(0) yMin]) / 2}]]
set anchor(channel_b) [list [$macro(2) xMin] [expr {([$macro(3) yMax] + [$macro(2) yMin]) / 2}]]

set rows [dict create]
set spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] $row
    dict lappend spans [$box yMin] $box
    set row_x [$box xMin]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}
set row_y0 [tcl::mathfunc::min {*}[dict keys $rows]]
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend blockages [$blockage getBBox] }
}

set placed 0
set taken [dict create]
set record [open $::env(REPORTS_DIR)/slice_sites.txt w]
foreach {name place dx dy} $slice_sites {
    if {![dict exists $index $name]} { utl::error FLW 930 "slice register $name is not in the design" }
    set inst [dict get $index $name]
    lassign $anchor($place) x0 y0
    set x_dbu [expr {$row_x + round(($x0 + $dx * $dbu - $row_x) / double($site_width)) * $site_width}]
    set y_dbu [expr {$row_y0 + round(($y0 + $dy * $dbu - $row_y0) / double($row_height)) * $row_height}]
    if {![dict exists $rows $y_dbu]} { utl::error FLW 931 "site of $name at [expr {$y_dbu / double($dbu)}] um starts no row" }
    set inside 0
    foreach row_box [dict get $spans $y_dbu] {
        if {$x_dbu >= [$row_box xMin] && $x_dbu + [[$inst getMaster] getWidth] <= [$row_box xMax]} { set inside 1 }
    }
    if {!$inside} { utl::error FLW 934 "site of $name at [expr {$x_dbu / double($dbu)}] um lies in no row" }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach box $blockages {
        if {$x_dbu < [$box xMax] && $x_dbu + $width > [$box xMin] && $y_dbu < [$box yMax] && $y_dbu + $height > [$box yMin]} {
            utl::error FLW 932 "site of $name lies in a placement blockage"
        }
    }
    set others {}
    if {[dict exists $taken $y_dbu]} { set others [dict get $taken $y_dbu] }
    foreach {left right} $others {
        if {$x_dbu < $right && $x_dbu + $width > $left} { utl::error FLW 933 "site of $name overlaps another slice register" }
    }
    dict lappend taken $y_dbu $x_dbu [expr {$x_dbu + $width}]
    $inst setOrient [[dict get $rows $y_dbu] getOrient]
    $inst setLocation $x_dbu $y_dbu
    # FIRM keeps the register through legalization, the tree and repair, which still size it in place
    $inst setPlacementStatus FIRM
    puts $record [format "%s %.2f %.2f" $name [expr {$x_dbu / double($dbu)}] [expr {$y_dbu / double($dbu)}]]
    incr placed
}
close $record
puts "slices: $placed registers placed from the plan"
