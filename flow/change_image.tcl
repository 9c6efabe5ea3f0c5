# picture of the area of a metal-only change, with the wires of its nets alone
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(IMAGE_DEF)
foreach net {VDD VSS} {
    set net [[ord::get_db_block] findNet $net]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
}

# every other signal wire goes, and the picture frames the cells that the
# changed nets join
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[lsearch -exact $::env(IMAGE_NETS) [$net getName]] >= 0 || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
set dbu [$block getDbUnitsPerMicron]
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
foreach name $::env(IMAGE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "change image: no net $name" }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set margin [expr {20 * $dbu}]
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
save_image -resolution $resolution -area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
    [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]] $::env(IMAGE_FILE)
