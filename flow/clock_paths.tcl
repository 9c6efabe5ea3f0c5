# clock network delays of an SRAM's A_CLK and of its capture registers, at
# nominal delay: the OCV derates are set to 1 until the constraints are read again
proc read_clock_delays {bank} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set captures [get_cells u_tile_ram.capture_bank${bank}*]
    if {![llength $captures]} { error "no capture registers for bank $bank" }
    sta::redirect_string_begin
    report_checks -path_delay max -from [get_pins u_tile_ram.u_bank$bank.u_macro/A_CLK] \
        -to [get_pins -of_objects $captures -filter "direction == input"] \
        -group_path_count [llength $captures] -endpoint_path_count 1 -digits 4
    set text [sta::redirect_string_end]
    set delays {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay]} { lappend delays $delay }
    }
    if {[llength $delays] < 2 || [llength $delays] % 2} { error "bank $bank: no clock network delays in the read paths" }
    set launch {}
    set capture {}
    foreach {from to} $delays {
        lappend launch $from
        lappend capture $to
    }
    list [tcl::mathfunc::max {*}$launch] [tcl::mathfunc::min {*}$capture] [tcl::mathfunc::max {*}$capture] [llength $capture]
}
