# the placed design against its constraints, macros and supplies; exits 1 on any fault
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/results/3_place.odb"}]
set block [ord::get_db_block]
set faults {}

# Queries that find nothing only warn (STA-0366 and the like); the make
# target fails on those lines of this run's log.
read_sdc $::env(CHECK_SDC)

# every endpoint timed
set report $build/reports/check_setup_$::env(CHECK_NAME).txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
set file [open $report]
set text [string trim [read $file]]
close $file

# Spare flip-flops have their clock pin on their cluster's low tie net, so
# they are unclocked on purpose and leave the list.
set tied 0
set kept {}
foreach line [split $text \n] {
    if {[regexp {^\s+(spare_(c\d+)_\d+)/CLK$} $line -> name cluster]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
            set net [[$inst findITerm CLK] getNet]
            if {$net ne "NULL" && [$net getName] eq "spare_${cluster}_lo"} {
                incr tied
                continue
            }
        }
    }
    lappend kept $line
}
set text [join [lsearch -all -inline -not -exact $kept "Warning: There are $tied unclocked register/latch pins."] \n]
if {$tied} { puts "check_place: $tied spare flip-flops with their clock tied low" }
if {$text ne ""} { lappend faults "constraints: check_setup reports gaps, see $report" }

# macros fixed, on the grid, inside the core and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "macro $name is not fixed" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro $name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps $other"
        }
    }
    lappend boxes $name $box
}
if {[catch {check_placement -verbose} message]} { lappend faults "placement: $message" }

# every supply pin on a supply net of its kind
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend faults "supply: $net grid: $message" }
}

foreach fault $faults { puts "FAULT $fault" }
if {[llength $faults]} { exit 1 }
puts "check_place: [file tail $::env(CHECK_SDC)] clean"
