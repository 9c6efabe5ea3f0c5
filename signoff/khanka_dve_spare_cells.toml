include = ["signoff/khanka_dve.limits.toml", "signoff/khanka_dve.feed_points.toml"]
design = "build/eco/field_overrun/design.json"

# the layout's results; a run on a copy gives -D layout=FOLDER
[vars]
layout = "build/eco/spare_cells/results"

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

# hand-off views of release 1.2, committed and compared with the ones just built
[[rebuilt]]
committed = "views/spare_cells/khanka_dve.lef"
built = "build/eco/spare_cells/handoff/khanka_dve.lef"

[[rebuilt]]
committed = "views/spare_cells/khanka_dve_slow.lib"
built = "build/eco/spare_cells/handoff/khanka_dve_slow.lib"

[[rebuilt]]
committed = "views/spare_cells/khanka_dve_fast.lib"
built = "build/eco/spare_cells/handoff/khanka_dve_fast.lib"

[[rebuilt]]
committed = "views/spare_cells/khanka_dve_spares.txt"
built = "build/eco/spare_cells/handoff/khanka_dve_spares.txt"

# The spares go into free sites of the 1.1 routed database. Sign-off counts
# every added flip-flop as a change to the clock tree, also the 69 spare
# flip-flops, whose clock input is tied low and joins no clock net.
[frozen]
start = "build/eco/field_overrun/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "spare_c000_00", "spare_c002_00", "spare_c004_00", "spare_c006_00", "spare_c007_00", "spare_c009_00",
    "spare_c011_00", "spare_c013_00", "spare_c016_00", "spare_c018_00", "spare_c020_00", "spare_c022_00",
    "spare_c023_00", "spare_c025_00", "spare_c027_00", "spare_c029_00", "spare_c032_00", "spare_c034_00",
    "spare_c036_00", "spare_c038_00", "spare_c039_00", "spare_c041_00", "spare_c043_00", "spare_c045_00",
    "spare_c048_00", "spare_c050_00", "spare_c052_00", "spare_c054_00", "spare_c056_00", "spare_c058_00",
    "spare_c060_00", "spare_c063_00", "spare_c065_00", "spare_c067_00", "spare_c069_00", "spare_c071_00",
    "spare_c073_00", "spare_c075_00", "spare_c077_00", "spare_c079_00", "spare_c081_00", "spare_c083_00",
    "spare_c085_00", "spare_c086_00", "spare_c088_00", "spare_c090_00", "spare_c092_00", "spare_c094_00",
    "spare_c096_00", "spare_c099_00", "spare_c101_00", "spare_c103_00", "spare_c105_00", "spare_c107_00",
    "spare_c109_00", "spare_c110_00", "spare_c112_00", "spare_c115_00", "spare_c117_00", "spare_c118_00",
    "spare_c120_00", "spare_c123_00", "spare_c124_00", "spare_c132_00", "spare_c133_00", "spare_c134_00",
    "spare_c135_00", "spare_c136_00", "spare_c137_00",
]
reason = "the spare flip-flops of the R clusters are added with CLK on their cluster's low tie net; they are no clock sinks, and the first whole run counted them as 69 added clock-tree changes"

# no cell of 1.1 moves or goes
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# 138 clusters of 8 (G) or 6 (R) spares, 966 in all, and a tie cell of each
# level in each (276)
[[goal]]
figure = "cells_added"
min = 1242
max = 1242

# the 276 tie nets, and up to one neighbour for each that the detailed router
# moves out of a new net's way (the first layout moved 259, 0.94 per tie net)
[[goal]]
figure = "nets_rerouted"
max = 552
