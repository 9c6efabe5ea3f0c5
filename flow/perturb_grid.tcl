# west of the macro column, the rails' stacks to TopMetal1 cut at their first
# via under two straps of every three of each net, for the grid check to fail on
read_db $::env(FLOW_BUILD)/results/6_final.odb
set block [ord::get_db_block]
set column_x [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMin] : 1e12}
}]]
set cut 0
set total 0
foreach net {VDD VSS} {
    set bottom {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via1_2_* [[$box getBlockVia] getName]]
                    && [$box xMax] < $column_x} {
                lappend bottom [list [$box xMin] $box]
            }
        }
    }
    set columns [lsort -integer -unique [lmap entry $bottom { lindex $entry 0 }]]
    foreach entry $bottom {
        if {[lsearch -exact $columns [lindex $entry 0]] % 3} {
            odb::dbSBox_destroy [lindex $entry 1]
            incr cut
        }
    }
    incr total [llength $bottom]
}
puts "perturb: $cut of $total rail vias west of the column removed"
write_db $::env(PERTURB_DIR)/grid_sparse_stacks.odb
