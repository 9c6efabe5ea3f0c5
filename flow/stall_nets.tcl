# nets of the stall path: the fan-in of every SRAM read enable and clock-gate
# enable, back to registers and ports
proc stall_nets {} {
    set block [ord::get_db_block]
    set pending {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            lappend pending [$inst findITerm B_MEN]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            lappend pending [$inst findITerm GATE]
        }
    }
    set nets [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [$master getName] eq "sg13g2_slgcp_1"} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend pending $input }
            }
        }
    }
    dict values $nets
}

# cells on the stall path that only add delay: delay cells and hold buffers
proc stall_delay_cells {} {
    set found {}
    foreach net [stall_nets] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
                lappend found "[$inst getName] ([[$inst getMaster] getName]) on [$net getName]"
            }
        }
    }
    return $found
}
