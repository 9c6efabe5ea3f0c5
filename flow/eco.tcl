# post-route ECO: timing repair on the extracted parasitics of both corners,
# then incremental routing of what it touched and fill again
read_db $::env(ECO_INPUT_DB)
source $::env(FLOW_DIR)/eco_timing.tcl
source $::env(FLOW_DIR)/stall_nets.tcl
eco_load_timing $::env(ECO_SLOW_SPEF) $::env(ECO_FAST_SPEF)
eco_report $::env(REPORTS_DIR)/eco_before.txt "before the ECO, extracted parasitics"

# placement and wires as they stand
set block [ord::get_db_block]
proc placed_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set fill_masters $::env(FILL_CELLS)
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} { odb::dbInst_destroy $inst }
}
set before [placed_cells $block]
source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/pre_global_route.tcl
global_route -start_incremental

# repair
# The stall nets keep the hold rule of the tree stage: no delay on A_MEN or a
# clock-gate enable, so they stay held here too.
set held 0
foreach net [stall_nets] {
    $net setDoNotTouch 1
    incr held
}
puts "eco: $held stall nets held"
# delay cells serve hold alone; slew and setup repair could swap one in for a
# buffer of the same footprint on the stall path
set delay_cells [get_lib_cells sg13g2_dlygate*]
set_dont_use $delay_cells
repair_design -match_cell_footprint
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -match_cell_footprint
unset_dont_use $delay_cells

# Hold repair may also size a stall net's driver into a delay cell of the same
# footprint, so those drivers are held while it runs.
set drivers {}
foreach net [stall_nets] {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch]} { $inst setDoNotTouch 1; lappend drivers $inst }
    }
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
foreach inst $drivers { $inst setDoNotTouch 0 }
puts "eco: [llength $drivers] stall-net drivers held during hold repair"
detailed_placement
check_placement -verbose

# nets whose pins were added, resized or moved lose their wires
set after [placed_cells $block]
set touched [dict create]
dict for {name cell} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $cell} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
    }
}
set removed 0
dict for {name cell} $before {
    if {![dict exists $after $name]} { incr removed }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [expr {[dict size $after] - [dict size $before] + $removed}] cells added, $removed removed,\
    [dict size $touched] nets rerouted"

# routing
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 0
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 0
}

# fill and supplies
filler_placement $fill_masters
global_connect
check_placement -verbose

set cells [stall_delay_cells]
if {[llength $cells]} {
    foreach cell $cells { puts "stall path: delay cell $cell" }
    error "the ECO put [llength $cells] delay cells on the stall path"
}
write_db $::env(ECO_OUTPUT_DB)
