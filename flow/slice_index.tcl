# slice registers by their plan names, which drop the netlist's escapes and cell suffix
proc slice_instances {} {
    set index [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regsub {\$.*$} $name "" key]} { dict set index $key $inst }
    }
    return $index
}
