# fast-corner wire estimates
# The platform's estimates serve both corners, but extraction at the fast corner
# gives about three quarters of their wire capacitance (median 0.78 over routed
# signal nets, 0.69 over nets above 30 fF). Hold repair then saw data arrive
# later than sign-off does, so the fast corner's estimates are scaled down.
set scale 0.75
set scaled 0
set rules [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
foreach line [split [read $rules] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc -layer $layer -corner fast -resistance [expr {$resistance * $scale}] \
            -capacitance [expr {$capacitance * $scale}]
        incr scaled
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
        set_wire_rc -$kind -corner fast -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
        incr scaled
    }
}
close $rules
if {$scaled != 7} { error "fast_rc: found $scaled of the platform's 7 wire estimates" }
