# every flop becomes its scan twin, with SCE on scan_en and SCD left for stitching
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbpq_(\d)$} $name -> drive]} {
        if {[regexp {^sg13g2_(s?df|dl[hl])} $name]} {
            utl::error FLW 920 "[$inst getName] is a $name, which has no scan twin here"
        }
        continue
    }
    set scan_master [$db findMaster sg13g2_sdfrbpq_$drive]

    # A new instance takes the old name and nets, since the masters' pins differ.
    set nets {}
    foreach pin {CLK D RESET_B Q} {
        set net [[$inst findITerm $pin] getNet]
        lappend nets $pin $net
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"
