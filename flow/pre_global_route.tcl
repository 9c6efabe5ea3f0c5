# Metal2 carries most pins, so it gets the largest share held back for the detailed router.
# Metal4 gives the least: beside the column, in the middle region, 0.15 left
# one gcell edge over by a track, and the detailed router stayed clean at 0.1.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.15

# clock trunk and the upper levels of the tree
set_routing_layers -clock Metal4-Metal5

# the repair after global routing times hold with the fast corner's own estimates
source $::env(FLOW_DIR)/fast_rc.tcl

# Repair here may buffer a net of the stall path anew, and hold repair could then
# size that buffer into a delay cell, so delay cells wait for the post-route ECO,
# which holds the stall path's drivers.
set_dont_use [get_lib_cells sg13g2_dlygate*]
