# core outline from the netlist's area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Each plain flop is counted at the size of its scan twin, which replaces it
# right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^sg13g2_dfrbpq_(\d)$} $name -> drive]} {
        set master [$db findMaster sg13g2_sdfrbpq_$drive]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION_TARGET)}]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]

# The released outline is kept only while its die has the configured aspect
# and the netlist fills its core to within the window.
set outline derived
if {[info exists ::env(OUTLINE_REFERENCE_LEF)] && $::env(OUTLINE_REFERENCE_LEF) ne ""} {
    set file [open $::env(OUTLINE_REFERENCE_LEF)]
    set text [read $file]
    close $file
    if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> kept_width kept_height]} {
        utl::error FLW 921 "outline: no SIZE in $::env(OUTLINE_REFERENCE_LEF)"
    }
    set kept_core [expr {($kept_width - 2 * $margin) * ($kept_height - 2 * $margin)}]
    set kept_utilization [expr {($cell_area + $macro_area) / $kept_core}]
    set off [expr {abs($kept_utilization - $::env(CORE_UTILIZATION_TARGET))}]
    set aspect_off [expr {abs($kept_width - $::env(DIE_ASPECT) * $kept_height)}]
    puts [format "outline: the released outline %.2f x %.2f um (%.3f:1) gives %.2f%% against %.2f%%" \
        $kept_width $kept_height [expr {$kept_width / $kept_height}] [expr {100 * $kept_utilization}] \
        [expr {100 * $::env(CORE_UTILIZATION_TARGET)}]]
    if {$off <= $::env(OUTLINE_KEEP_WINDOW) && $aspect_off <= $row_height + $site_width} {
        set outline kept
        set core_width [expr {$kept_width - 2 * $margin}]
        set core_height [expr {$kept_height - 2 * $margin}]
    }
}

# The slot fixes the die, so the die is solved at the aspect, the core height
# rounded to rows, and the core width to sites from the die's width:
# (aspect * H - 2 margin) * (H - 2 margin) = core area.
if {$outline eq "derived"} {
    set aspect $::env(DIE_ASPECT)
    set b [expr {2.0 * $margin * ($aspect + 1)}]
    set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * (4.0 * $margin * $margin - $core_area))) / (2.0 * $aspect)}]
    set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
    set die_width [expr {$aspect * ($core_height + 2 * $margin)}]
    set core_width [expr {round(($die_width - 2 * $margin) / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "outline: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um (%.0f um2), %s, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] $outline \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set file [open $::env(REPORTS_DIR)/outline.txt w]
puts $file "cell_area_um2 [format %.1f $cell_area]"
puts $file "macro_area_um2 [format %.1f $macro_area]"
puts $file "core_width_um [format %.2f $core_width]"
puts $file "core_height_um [format %.2f $core_height]"
puts $file "outline $outline"
puts $file "die_area $::env(DIE_AREA)"
puts $file "core_area $::env(CORE_AREA)"
close $file
