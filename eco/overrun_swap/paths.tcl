# setup at the slow corner and hold at the fast one of the paths that the 1.3
# change alters, on a routed database with its extracted parasitics
read_db $::env(CHECK_ODB)
source $::env(FLOW_DIR)/eco_timing.tcl
eco_load_timing $::env(CHECK_SLOW_SPEF) $::env(CHECK_FAST_SPEF)
set block [ord::get_db_block]

proc slack {delay corner args} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "none" }
    return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

# the one inverter of the swap's complement that is nearest OVERRUN's set gate
# is the one that the change loads; the others keep their 1.2 loads
set points [dict create \
    "into OVERRUN" [list -to [get_pins {u_cfg_regs.overrun$_DFF_PN0_/D}]] \
    "into read_data[0]" [list -to [get_pins {u_cfg_port.read_data[0]$_DFFE_PP_/D}]] \
    "through the start event's complement" [list -through [get_pins u_cfg_regs._5053_/Y]] \
    "through the swap (net133)" [list -through [get_pins rebuffer133/Y]] \
    "through the 1.1 set term" [list -through [get_pins u_cfg_regs.eco_overrun_overrun_set_n/Y]] \
    "through the 1.1 keep term" [list -through [get_pins u_cfg_regs.eco_overrun_overrun_keep_n/Y]]]
foreach name {spare_c064_00 spare_c064_03 spare_c064_05} {
    if {[[[$block findInst $name] findITerm Y] getNet] ne "NULL"} {
        dict set points "through $name" [list -through [get_pins $name/Y]]
    }
}
dict for {path arguments} $points {
    puts [format "metal paths: %-40s setup %7s ns (slow)   hold %7s ns (fast)" $path \
        [slack max slow {*}$arguments] [slack min fast {*}$arguments]]
}
