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

# scan capture, timed in 4.0 as the figures before the change of release 4.1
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

# release 4.0: the 3.0 function on single-port SRAMs in a smaller die. The die
# is at most 1,300,000 um2 (the 3.0 die is 1,633,539 um2), and the derivative
# spends no more than release 3.0 did on the same workload at the same clock:
# its power and energy (run 28, 28.48 mW and 6,478 nJ), its length and its
# cycles.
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
