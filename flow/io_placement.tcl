# pins by interface edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc ports {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $args {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    if {![llength $names]} { utl::error FLW 910 "no port matches $args" }
    return $names
}

# macro column and the middle region between banks 1 and 2
set column_x $die_width
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set column_x [expr {min($column_x, double([$box xMin]) / $dbu)}]
    regexp {u_bank(\d)} [$inst getName] -> bank
    set bottom($bank) [expr {double([$box yMin]) / $dbu}]
    set top($bank) [expr {double([$box yMax]) / $dbu}]
}

# fill port on the north edge, just west of the column
set_io_pin_constraint -pin_names [ports fs_*] \
    -region [format "top:%.2f-%.2f" [expr {$column_x - 300}] [expr {$column_x - 10}]]

# keyer on the east edge, beside the middle region
set_io_pin_constraint -pin_names [ports px_*] \
    -region [format "right:%.2f-%.2f" [expr {$top(2) + 20}] [expr {$bottom(1) - 20}]]

# register port, its clock and reset, and field start on the west edge
set_io_pin_constraint -pin_names [ports cfg_* field_start] \
    -region [format "left:%.2f-%.2f" [expr {0.2 * $die_height}] [expr {0.8 * $die_height}]]

# core reset, test and scan on the south edge, either side of the clock
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [ports rst_n test_mode scan_en scan_in* scan_out*] \
    -region [format "bottom:%.2f-%.2f" [expr {$centre - 400}] [expr {$centre - 20}]]

# clock at the centre of the south edge
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $centre 0] -pin_size {0.3 0.6} -force_to_die_boundary
