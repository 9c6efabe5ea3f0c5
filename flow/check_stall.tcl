# the stall path carries no delay cell or hold buffer; exits 1 if it does
read_db $::env(CHECK_ODB)
source [file dirname [info script]]/stall_nets.tcl

set nets [stall_nets]
if {[llength $nets] < 4} { error "stall path: only [llength $nets] nets found" }
set cells [stall_delay_cells]
foreach cell $cells { puts "stall path: FAIL delay cell $cell" }
if {[llength $cells]} { exit 1 }
puts "stall path: [llength $nets] nets, no delay cells"
