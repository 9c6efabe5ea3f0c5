# eight chains stitched by location, chain 7 on cfg_clk, and a buffer tree on scan_en
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set buffer_master [$db findMaster sg13g2_buf_4]

# The flow skips its first placement once every pin is placed, and the chains
# then have no locations to follow.
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { utl::error FLW 941 "[$inst getName] has no place to stitch the chains by" }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# the clock port behind a clock pin, through buffers and clock gates
proc clock_source {net} {
    global clock_of
    if {[info exists clock_of($net)]} { return $clock_of($net) }
    set source ""
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set source [[lindex $bterms 0] getName]
    } else {
        set driver [driver_of $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set source [clock_source [$input getNet]]
                    break
                }
            }
        }
    }
    set clock_of($net) $source
    return $source
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops by clock
set flops(clk) {}
set flops(cfg_clk) {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![info exists flops($source)]} { utl::error FLW 940 "[$inst getName] is clocked from '$source'" }
    lassign [centre $inst] x y
    lappend flops($source) [list $inst $x $y]
}

# Each chain covers a strip of the die: up its west half and down its east
# half, so that both of its ends lie on the south side.
proc order_strip {members} {
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    concat $west $east
}

set plan {}
set core_flops [lsort -integer -index 1 $flops(clk)]
set core_chains [expr {$chains - 1}]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend plan $chain clk [order_strip [lrange $core_flops $first $last]]
}
lappend plan $core_chains cfg_clk [order_strip $flops(cfg_clk)]

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {chain clock members} $plan {
    set insts [lmap member $members { lindex $member 0 }]

    # A chain must not end on a synchronizer's first stage, so such a flop
    # changes places with the one before it.
    set last [lindex $insts end]
    if {[string match *stage1* [$last getName]]} {
        set insts [lreplace $insts end-1 end $last [lindex $insts end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $insts {
        [$inst findITerm SCD] connect $net
        set net [net_of [$inst findITerm Q] "scan_q_[incr ::scan_net_count]"]
    }

    # the port gets a buffer of its own, and the tie logic that held it low goes
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        while {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
            set driver [lindex [$old getITerms] 0]
            set inst [$driver getInst]
            if {![regexp {^sg13g2_(tie|buf_)} [[$inst getMaster] getName]]} break
            set input [$inst findITerm A]
            set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old
            set old $upstream
        }
    }
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    lassign [centre [lindex $insts end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $record "chain $chain clock $clock length [llength $insts] first [[lindex $insts 0] getName] last [[lindex $insts end] getName]"
}
close $record

# scan_en tree: clusters of at most eight loads by repeated halving, level by level
proc split_cluster {members} {
    if {[llength $members] <= 8} { return [list $members] }
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set members [lsort -integer -index $axis $members]
    set half [expr {[llength $members] / 2}]
    concat [split_cluster [lrange $members 0 [expr {$half - 1}]]] [split_cluster [lrange $members $half end]]
}

set scan_enable [$block findNet scan_en]
set loads {}
foreach iterm [$scan_enable getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend loads [list $iterm $x $y]
}
set level 0
set buffers 0
set tree {}
while {[llength $loads] > 8} {
    incr level
    set next {}
    foreach cluster [split_cluster $loads] {
        set name "scan_en_tree_${level}_[incr buffers]"
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $buffer_master u_$name]
        set sum_x 0
        set sum_y 0
        foreach member $cluster {
            lassign $member iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $scan_enable
        set x [expr {$sum_x / [llength $cluster]}]
        set y [expr {$sum_y / [llength $cluster]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend tree $buffer $net
        lappend next [list [$buffer findITerm A] $x $y]
    }
    set loads $next
}
foreach {buffer net} $tree {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
}
# the new buffers join the supply nets
global_connect
puts "scan: $chains chains stitched, scan_en tree of $buffers buffers in $level levels"
