include = ["signoff/khanka_dve.limits.toml", "signoff/khanka_dve.feed_points.toml"]
design = "build/eco/field_overrun/design.json"

# the layout's results; a run on a copy gives -D layout=FOLDER
[vars]
layout = "build/eco/field_overrun/results"

[files]
synth = "build/eco/field_overrun/synth/khanka_dve.v"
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

# hand-off views of release 1.1, committed and compared with the ones just built
[[rebuilt]]
committed = "views/field_overrun/khanka_dve.lef"
built = "build/eco/field_overrun/handoff/khanka_dve.lef"

[[rebuilt]]
committed = "views/field_overrun/khanka_dve_slow.lib"
built = "build/eco/field_overrun/handoff/khanka_dve_slow.lib"

[[rebuilt]]
committed = "views/field_overrun/khanka_dve_fast.lib"
built = "build/eco/field_overrun/handoff/khanka_dve_fast.lib"

# The ECO starts from the routed database of release 1.0. Its one new sink is
# the OVERRUN flop, on the clock leaf of START_PENDING.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cfg_regs.overrun$_DFF_PN0_"]
reason = "OVERRUN is a new STATUS register, so the clock tree gains its flop as a sink; no cell of 1.0 moves"

# no cell of 1.0 moves
[[goal]]
figure = "cells_moved"
max = 0

# the patch needs 19 cells (the flop, 3 gates of its set and clear, 10 of the
# address decode and access strobe with 2 address buffers, 3 read-data gates),
# and repair may buffer the two nets that cross the die (OVERRUN and its clear)
[[goal]]
figure = "cells_added"
max = 21

# the 45 nets that the new cells join (19 new, 26 of 1.0), and up to one in
# three again for neighbours that the router moves to make room
[[goal]]
figure = "nets_rerouted"
max = 60
