include = ["signoff/khanka_dve.limits.toml", "signoff/khanka_dve.feed_points.toml"]
design = "design.json"

# the layout's results; a run on a copy gives -D layout=FOLDER
[vars]
layout = "build/flow/results"

[files]
synth = "$layout/1_synth.v"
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

# hand-off views, committed and compared with the ones just built
[[rebuilt]]
committed = "views/khanka_dve.lef"
built = "build/handoff/khanka_dve.lef"

[[rebuilt]]
committed = "views/khanka_dve_slow.lib"
built = "build/handoff/khanka_dve_slow.lib"

[[rebuilt]]
committed = "views/khanka_dve_fast.lib"
built = "build/handoff/khanka_dve_fast.lib"

[[rebuilt]]
committed = "views/khanka_dve_spares.txt"
built = "build/handoff/khanka_dve_spares.txt"

# Release 5.0 is the 4.1 block in the second chip's 2:1 slot. The die stays
# within the 4.0 bound of 1,300,000 um2 (the slot is sized from the same
# netlist at 53%).
[[goal]]
figure = "die_area_um2"
max = 1300000

# Power and energy follow the budget in the physical design document: 4.1's
# 28.43 mW (run 33), 0.12 mW more in the clock tree and top-level nets for a
# half-perimeter 92.3 um longer, at the 0.41 mW per 306.72 um that 3.0 to 4.0
# showed, and 0.15 mW for re-placing the units. 28.70 mW over the 227,444.7 ns
# workload is 6,527.7 nJ.
[[goal]]
figure = "power_mw"
max = 28.70

[[goal]]
figure = "workload_energy_nj"
max = 6528

# the function, clock and workload of 4.1 are unchanged
[[goal]]
figure = "workload_ns"
max = 227445

[[goal]]
figure = "bench_cycles"
max = 33310
