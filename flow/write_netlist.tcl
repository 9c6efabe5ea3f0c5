# netlist of a saved stage, without supply pins or physical-only cells
read_db $::env(NETLIST_DB)

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isEndCap] || [string match sg13g2_fill_* [$master getName]]
        || [string match sg13g2_decap_* [$master getName]]} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
puts "write_netlist: [llength $physical] physical-only masters left out: [join $physical { }]"
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
