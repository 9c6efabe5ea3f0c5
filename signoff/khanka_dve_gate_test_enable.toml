include = ["signoff/khanka_dve.limits.toml", "signoff/khanka_dve.feed_points.toml"]
design = "build/eco/gate_test_enable/design.json"

# the layout's results; a run on a copy gives -D layout=FOLDER
[vars]
layout = "build/eco/gate_test_enable/results"

[files]
synth = "build/eco/gate_test_enable/synth/khanka_dve.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/khanka_dve_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/khanka_dve_shift.sdc"]

# scan capture, with each clock gate following its enable
[[mode]]
name = "capture"
sdc = ["constraints/khanka_dve_capture.sdc"]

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

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["capture"]
reason = "in capture test_mode bypasses both reset synchronizers, and the tester holds both resets inactive through a pattern"

# hand-off views of release 4.1, committed and compared with the ones just built
[[rebuilt]]
committed = "views/gate_test_enable/khanka_dve.lef"
built = "build/eco/gate_test_enable/handoff/khanka_dve.lef"

[[rebuilt]]
committed = "views/gate_test_enable/khanka_dve_slow.lib"
built = "build/eco/gate_test_enable/handoff/khanka_dve_slow.lib"

[[rebuilt]]
committed = "views/gate_test_enable/khanka_dve_fast.lib"
built = "build/eco/gate_test_enable/handoff/khanka_dve_fast.lib"

[[rebuilt]]
committed = "views/gate_test_enable/khanka_dve_spares.txt"
built = "build/eco/gate_test_enable/handoff/khanka_dve_spares.txt"

# A metal-only change: every cell of 4.0 stays as it is, fill included. The
# change is routed on Metal2 to Metal4: the dead branches of the test_mode
# nets leave the wire that stays on Metal4 or below, save one of
# u_cfg_regs._0113_ whose Metal5 piece and Via4 stay as a stub. Via4 and all
# above, the supply grid's straps there among them, keep every shape.
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 4.1 must reach a chip that has taped out 4.0 with new metal and via masks alone"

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

# The change has 12 nets whose pins change: the 3 test_mode nets that lose
# pins, whose wires are pruned, and the 9 scan_en nets that gain them. The
# router may move a neighbour out of the way of each, so 24 at most.
[[goal]]
figure = "nets_rerouted"
max = 24

# release 4.1 spends no more than 4.0 may, on the same workload at the same
# clock: the die, power, energy, length and cycles of the 4.0 goals
[[goal]]
figure = "die_area_um2"
max = 1300000

[[goal]]
figure = "power_mw"
max = 28.48

[[goal]]
figure = "workload_energy_nj"
max = 6478

[[goal]]
figure = "workload_ns"
max = 227445

[[goal]]
figure = "bench_cycles"
max = 33310
