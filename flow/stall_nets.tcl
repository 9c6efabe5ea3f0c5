# nets of the stall path: the fan-in of every SRAM enable pin that the read
# enable can reach (A_MEN and A_REN), back to registers, ports and the read
# addresses, and that of every clock gate whose enable shares a gate-driven net
# with it; gates that load on a write, a fill or a pointer are not on the stall
# path. On the single-port macro A_MEN is the write enable or the read enable,
# and a net whose every source is a source of the write enable (A_WEN) is the
# write branch: it leaves the cone, so that hold on it is repaired before the
# gate that joins it to the read enable.
proc stall_cone {iterms} {
    set nets [dict create]
    set pending $iterms
    while {[llength $pending]} {
        set pending [lassign $pending iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $nets [$net getName]] || [reads_address $net] || [write_branch $net]} continue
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
# repair that the address pins need. On the single-port macro the read address
# reaches A_ADDR through the select between fill and read address, so a net
# that drives that select's data input counts as well; the select's output, the
# A_ADDR net, is where the repair pads the read address.
proc drives_address_pin {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [string match A_ADDR* [[$iterm getMTerm] getName]]} { return 1 }
    }
    return 0
}

proc reads_address {net} {
    if {[drives_address_pin $net]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [drives_address_pin [$output getNet]]} { return 1 }
        }
    }
    return 0
}

proc net_sources {net} {
    if {[dict exists $::stall_sources [$net getName]]} { return [dict get $::stall_sources [$net getName]] }
    set sources [dict create]
    set seen [dict create]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] { dict set sources "port [$bterm getName]" 1 }
        foreach driver [$current getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [$master getName] eq "sg13g2_slgcp_1"} {
                dict set sources [$inst getName] 1
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
            }
        }
    }
    set result [dict keys $sources]
    dict set ::stall_sources [$net getName] $result
    return $result
}

# the sources of every macro's write enable
proc write_sources {} {
    set sources [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm A_WEN] getNet]
        if {$net eq "NULL"} continue
        foreach source [net_sources $net] { dict set sources $source 1 }
    }
    return $sources
}

proc write_branch {net} {
    set sources [net_sources $net]
    if {![llength $sources]} { return 0 }
    foreach source $sources {
        if {![dict exists $::stall_write_sources $source]} { return 0 }
    }
    return 1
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
    set ::stall_sources [dict create]
    set ::stall_write_sources [write_sources]
    set enables {}
    set gates {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            lappend enables [$inst findITerm A_MEN] [$inst findITerm A_REN]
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
