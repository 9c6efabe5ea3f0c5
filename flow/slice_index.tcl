# slice cells by their plan names, which drop the netlist's escapes and a register's cell suffix
proc slice_instances {} {
    set index [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        regsub {\$.*$} $name "" key
        dict set index $key $inst
    }
    return $index
}
