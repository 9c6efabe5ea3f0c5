07 First whole sign-off run
===========================

The whole sign-off command ran on the routed design of commit ``61d8b94`` (the layout of run 06 with the clock-trunk cells renamed). It took 45 minutes, 36 of them in the kit's DRC deck with its extra rules. The verdict was SIGNOFF FAIL: 21 checks passed, among them slack, clocks, electrical, routing, antenna, grid, placement, macros, drc (0 markers) and lvs, and nine failed.

Seven of the nine could not read the routed netlist::

    ERROR structure  yosys exited with 1: .../layout/final.v:49715: ERROR: Cannot add cell
          `\scan_en_tree_1_1' because a signal with the same name was already created

The scan-stitching script named each of its 584 scan-enable buffers after the net it drives. OpenROAD accepts that, but a Verilog reader does not, so structure, crossings, equiv, rtl, power, ir and the routed netlist's gate-level simulation stopped before judging anything. The same names left the parasitics check unable to match those 584 nets to their extracted parasitics. The eighth, record, failed because ``runs/signoff.csv`` did not exist yet.

The script now prefixes each buffer's name with ``u_`` (commit ``2be22c0``). The rerun flow gave a routed netlist in which no cell shares a name with a net, with the same placement and timing as before, since only names changed.

======================= ====================== =====
figure                  run 07                 limit
======================= ====================== =====
setup slack, slow       +0.386 ns              0
hold slack, fast        +0.046 ns              0
clock mean arrival, clk 2.094 ns
clock skew, clk         0.131 ns
DRC markers             0                      0
router violations       0                      0
utilization             56.0%
die                     1,583.64 x 1,062.18 um
======================= ====================== =====

Not judged in this run: structure, crossings, equivalence, the rtl comparison, power and IR drop from the workload, and the gate-level simulation of the routed netlist.
