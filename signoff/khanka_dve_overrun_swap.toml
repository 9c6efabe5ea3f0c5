include = ["signoff/khanka_dve.limits.toml", "signoff/khanka_dve.feed_points.toml"]
design = "build/eco/overrun_swap/design.json"

# the layout's results; a run on a copy gives -D layout=FOLDER
[vars]
layout = "build/eco/overrun_swap/results"

[files]
synth = "build/eco/overrun_swap/synth/khanka_dve.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/khanka_dve_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/khanka_dve_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in layout; the RTL ties scan_out low and leaves scan_in unread"

# scan ports in functional mode: the chip leaves them idle, and the block
# gives them the keyer's budget so that the chain ends stay timed in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# register-port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_pending"]
reason = "four-phase request into clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.access_ack"]
reason = "four-phase acknowledge into cfg_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_write", "u_cfg_port.held_addr", "u_cfg_port.held_wdata"]
reason = "held from the start of a transfer, read in clk only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.read_data"]
reason = "loaded in clk before the acknowledge rises, taken into cfg_rdata only under the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-flop reset synchronizer in each domain"

# hand-off views of release 1.3, committed and compared with the ones just built
[[rebuilt]]
committed = "views/overrun_swap/khanka_dve.lef"
built = "build/eco/overrun_swap/handoff/khanka_dve.lef"

[[rebuilt]]
committed = "views/overrun_swap/khanka_dve_slow.lib"
built = "build/eco/overrun_swap/handoff/khanka_dve_slow.lib"

[[rebuilt]]
committed = "views/overrun_swap/khanka_dve_fast.lib"
built = "build/eco/overrun_swap/handoff/khanka_dve_fast.lib"

[[rebuilt]]
committed = "views/overrun_swap/khanka_dve_spares.txt"
built = "build/eco/overrun_swap/handoff/khanka_dve_spares.txt"

# A metal-only change: every cell of 1.2 stays as it is, fill included, and
# the change takes three spares. It is routed on Metal1 to Metal3, so Via3,
# Metal4 and all above, the supply grid among them, keep every shape.
[frozen]
start = "build/eco/spare_cells/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change has 12 nets: 3 new ones, 2 that go (the outputs of the two 1.1
# gates that it bypasses) and 7 whose pins change. The router may move a
# neighbour on Metal1 to Metal3 out of the way of each of the 10 that it
# routes (the layout moved none), so 22 at most.
[[goal]]
figure = "nets_rerouted"
max = 22
