# nets of the stall path: the fan-in of every SRAM read enable, back to
# registers, ports and the read addresses, and that of every clock gate whose
# enable shares a gate-driven net with it; gates that load on a write, a fill
# or a pointer are not on the stall path
proc stall_cone {iterms} {
    set nets [dict create]
    set pending $iterms
    while {[llength $pending]} {
        set pending [lassign $pending iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $nets [$net getName]] || [reads_address $net]} continue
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
    return $nets
}

# A net that also drives an SRAM read address is the lookup stage's word, which
# reaches a read enable only through the held-word compare, a path that starts
# at a register with most of the period to spare. It stays free for the hold
# repair that the address pins need.
proc reads_address {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [string match B_ADDR* [[$iterm getMTerm] getName]]} { return 1 }
    }
    return 0
}

proc gate_driven {net} {
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set master [[$driver getInst] getMaster]
        if {![$master isBlock] && ![$master isSequential] && [$master getName] ne "sg13g2_slgcp_1"} { return 1 }
    }
    return 0
}

proc stall_nets {} {
    set block [ord::get_db_block]
    set enables {}
    set gates {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            lappend enables [$inst findITerm B_MEN]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            lappend gates [$inst findITerm GATE]
        }
    }
    set nets [stall_cone $enables]
    set shared {}
    dict for {name net} $nets {
        if {[gate_driven $net]} { lappend shared $name }
    }
    foreach gate $gates {
        set cone [stall_cone [list $gate]]
        foreach name $shared {
            if {[dict exists $cone $name]} {
                set nets [dict merge $nets $cone]
                break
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
