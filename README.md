# Khanka-DVE

Khanka-DVE is the kaleidoscope fold-and-resample engine of a broadcast DVE channel, hardened as one flat block, `khanka_dve`, in IHP SG13G2 at 140 MHz. It walks the output window in raster order, maps each pixel to a source position by an incremental affine transform, folds it through up to eight conditional mirror reflections on two pipelined fold stages, reads the 2x2 footprint from a 16-tile cache in four 256x32 two-port SRAMs, filters it bilinearly and hands 10-bit YCbCr 4:4:4 pixels to the keyer. The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, `doc/integration.rst` says what the chip must provide, and `doc/release_notes.rst` describes the releases.

![routed layout](doc/layout.png)

The picture is the routed layout of release 1.2, which 1.3 leaves as it is in every base layer; `doc/layout_1_3_change.png` shows the wires of the 1.3 change.

| target | limit | release 1.3 (run 18) | release 1.2 (run 16) | release 1.1 (run 14) | release 1.0 (run 11) |
| --- | --- | --- | --- | --- | --- |
| core clock, slow 1.08 V 125 C, 5% OCV, 0.21 ns setup uncertainty | 7.1428 ns | +0.367 ns | setup slack +0.367 ns | +0.373 ns | +0.373 ns |
| hold at the fast corner, 0.05 ns uncertainty | slack >= 0 | +0.113 ns | +0.113 ns | +0.113 ns | +0.113 ns |
| scan shift at 25 MHz | slack >= 0 | +1.308 ns | setup +1.308 ns | +1.308 ns | +1.384 ns |
| clock insertion delay to every flop and SRAM clock pin (`clock-check`) | 2.7 ns | 1.813 to 2.339 ns | 1.813 to 2.339 ns, with derates | 1.813 to 2.333 ns | 1.813 to 2.332 ns |
| clock skew (`clock-check`) | 0.6 ns | 0.526 ns (sign-off's own: 0.14 ns) | 0.526 ns with derates (sign-off's own: 0.14 ns) | 0.520 ns | 0.519 ns |
| SRAM `B_CLK` to its capture registers (`clock-check`) | 0.2 ns | 0.151 ns | 0.151 ns | 0.150 ns | 0.151 ns |
| outline and starting utilization (`utilization-check`) | 3:2, 53% | the same; placed 57.73% | 1.5012, 52.9%; placed 57.73% of 58% | the same; placed 56.73% | the same |
| die area | 1,682,200 um2 | the same | 1,583.64 x 1,062.18 um, 1,682,111 um2 | the same | the same |
| signal routing Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free |  | the same; the change on Metal1 to Metal3 | signals on Metal2 to Metal5; nothing on TopMetal2 | the same | the same |
| static IR drop per rail, fed at the chip's TopMetal2 crossings | 3% | 0.0423% | 0.0423% (block's share 0.10%) | 0.0424% | 0.0424% (run 13) |
| slice registers from their planned sites after routing (`slice-check`) | 2 row heights, both axes | 0.00 | 0.00 | 0.00 | 0.00 |
| hit latency (`make latency`) | 7 cycles | 6 cycles | 6 cycles | 6 cycles | 6 cycles |
| sustained workload | 0.45 pixels per cycle | 0.4919 | 0.4919 | 0.4919 | 0.4919 |
| hit rate, program of 2 steps | 1.0 pixel per cycle | 1.0 | 1.0 | 1.0 | 1.0 |
| DRC and LVS | clean | 0 markers (862 rules), LVS clean | 0 markers (862 rules), LVS clean | 0 markers (862 rules), LVS clean | 0 markers (main and extra rules), LVS clean |
| size | about 30,000 cells; at most 60,000 | as 1.2; 3 spares used | 29,448 logic cells, 4 SRAMs, and 1,242 spare and tie cells | 29,448 logic cells, 4 SRAMs | 29,373 cells at synthesis |
| coverage | 90% lines and branches | 100%, 99.5% | 100%, 99.5% | 100%, 99.5% | 100%, 99.5% |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the 5 set-term mutants caught | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| power at the typical corner, workload |  | 44.24 mW | 44.24 mW, of which spares' leakage 0.23 uW | 44.23 mW | 44.22 mW |
| ECO: cells of the previous release moved; cells added; nets rerouted | 1.3: 0; 0; 22. 1.2: 0; 1,242; 552. 1.1: 0; 21; 60 | 0 moved, 0 added, 0 removed, 0 resized; 12 nets | 0; 1,242; 534 | 0; 19; 51 |  |
| spares: largest distance from a logic cell to a spare of each kit cell (`spare-check`) | 165 um | 155.0 um; nand2_1 169.4 um and nand3_1 174.7 um beyond reach | 155.0 um |  |  |

## Status

**Release 1.3** is the first metal-only change of the block, made with three spares of release 1.2: a start event in the cycle of a swap now sets `OVERRUN`, since that event waits a whole field behind the new one, and `ID` reads 0x4B44_5603. The RTL, model and testbench changes are patches in `eco/overrun_swap`, applied after those of 1.1 to a copy under `build/` (`make metal-copy`). `eco/overrun_swap/change.tcl` finds the registers, nets and spares by query and adds the swap-cycle event as a second set term with an inverter, a NAND2 and a NAND3 of cluster c064; `eco/overrun_swap/layout.tcl` keeps the wire of every net that only gains a pin, routes the rest on Metal1 to Metal3 with the neighbours that reach higher held in place, and adds, removes, moves or resizes no cell. The chip needs new Metal1, Via1, Metal2, Via2 and Metal3 masks alone. The gate-level change, its what-if and the routing are in `doc/physical.rst` (section Metal-only change), and the review of the change in `doc/design_review.rst` (rows S17 to S21). It is judged by `signoff/khanka_dve_overrun_swap.toml`, with the same limits, the resynthesized 1.3 netlist, a `[frozen]` table that starts at the 1.2 routed database and keeps every base layer and Via3 and above, and goals of 0 cells added, removed, moved and resized and at most 22 nets rerouted. It is commit `54b0a23`. On a clean checkout of it, `make signoff` rebuilt 1.0, 1.1, 1.2 and 1.3 and gave **SIGNOFF PASS** for all four configurations with every own check passing, and `signoff run signoff/khanka_dve_overrun_swap.toml --release` then gave SIGNOFF PASS with nothing open (`runs/19_release_1_3.rst`). The figures of the 1.3 column come from the whole sign-off run 18 (`runs/18_overrun_swap_eco.rst`) on the layout built from the files of commit `9f3655e`, which gave SIGNOFF PASS (31 checks passed, 12 nets rerouted, no shape changed on Via3 or above) and which the clean checkout of `54b0a23` rebuilt with the same figures, and the change's own checks pass on that layout.

**Release 1.2** adds 966 spare cells and 276 tie cells in 138 clusters to the routed layout of release 1.1, so that a later logic change can be made in the metal masks alone, and leaves the function of 1.1 unchanged. The plan (`eco/spare_cells/plan.txt`, generated by `eco/spare_cells/plan.py` from the 1.1 layout) puts two cluster types, gates and a register cluster with the wide cells, on a 125 um checkerboard with rows along the SRAM channels and extra points over the configuration registers and the cache controller, so that every logic cell lies within 165 um of a spare of every kit cell. `eco/spare_cells/layout.tcl` places them into free sites of the 1.1 database without moving any of its cells and routes only their tie nets. The plan, its derivation from timing what-ifs and the way a change uses a spare are in `doc/physical.rst` (section Spare cells) and `doc/integration.rst` (section Spare cells). It is judged by `signoff/khanka_dve_spare_cells.toml`, with the same limits, a `[frozen]` table that starts at the 1.1 routed database, and goals on the cells moved, removed and added and the nets rerouted. It is commit `2537004`. On a clean checkout of it, `make signoff` rebuilt 1.0, 1.1 and 1.2 and gave **SIGNOFF PASS** for all three configurations with every own check passing, and `signoff run signoff/khanka_dve_spare_cells.toml --release` then gave SIGNOFF PASS with nothing open (`runs/17_release_1_2.rst`). The figures of the 1.2 column come from the whole sign-off run 16 (`runs/16_spare_cells_eco.rst`) on the layout built from the files of commit `55691c7`, which gave SIGNOFF PASS (31 checks passed) and which the clean checkout of `2537004` rebuilt with the same figures, and the spare check, the equivalence with the patched RTL of 1.1 at `test_mode` 0 and 1, the scan shift at the chain lengths of 1.1 and the other own checks pass on that layout.

**Release 1.1** adds `STATUS` bit 4 `OVERRUN`, which software reads to learn that a start event came while a field was still leaving the pixel port, and an `ID` of 0x4B44_5602. It is a field-overrun ECO on the routed layout of release 1.0: the RTL, model and testbench changes are patches in `eco/field_overrun`, applied by `make eco` to a copy under `build/`, and `eco/field_overrun/layout.tcl` adds 19 cells into free sites of the 1.0 database without moving any of its cells. It is judged by its own sign-off configuration, `signoff/khanka_dve_field_overrun.toml`, with the same limits, a `[frozen]` table that starts at the 1.0 routed database, and goals on the cells moved and added and the nets rerouted. It is commit `4304858`. On a clean checkout of it, `make signoff` rebuilt 1.0 as released and the ECO on it, and gave **SIGNOFF PASS** for both configurations (30 and 31 checks passed), and `signoff run signoff/khanka_dve_field_overrun.toml --release` then gave SIGNOFF PASS with nothing open (`runs/15_release_1_1.rst`). The figures of the 1.1 column come from the whole sign-off run 14 (`runs/14_field_overrun_eco.rst`) on the layout built from the files of commit `5a57aad`, which the clean checkout of `4304858` rebuilt with the same figures; the 1.0 column is run 11's, with the drop of run 13. The ECO's own checks pass on that layout.

**Release 1.0** is commit `2b7d6a2`. It stays buildable exactly as released: `make` rebuilds its database from the unchanged RTL and scripts, and `make signoff` signs it off before the ECO. On a clean checkout of it, `make signoff` and `signoff run --release` gave SIGNOFF PASS with nothing open (`runs/12_release.rst`). Since then both configurations feed the supply at the crossings of a proposed TopMetal2 chip grid (`runs/13_feed_points.rst`); the drop barely moved.

Closed: the specification, reference model, full-size RTL (frozen at commit `a01a0e7`) and testbench; constraints for both modes; synthesis, floorplan, power grid, slice placement, scan, clock tree, routing, the post-route timing ECO, fill and GDS; equivalence with the RTL at `test_mode` 0 and 1; the hand-off views of every release, committed in `views/`, `views/field_overrun/`, `views/spare_cells/` and `views/overrun_swap/` and compared by sign-off; the integration notes, with the TopMetal2 grid the block was analysed with and the split of the 3% drop budget; the field-overrun ECO with its patches, its equivalence proofs against the patched RTL and its seen difference from the released RTL, its scan shift with the longer chain, and its own checks; the spare-cell plan with its review, the spare ECO, its views and spare table in `views/spare_cells/`, the spare check with its bad copies, and its own checks. No item is pending, so the project keeps no pending list.

Open and not judged: DRC density rules, the inside of the SRAMs, scan capture (its configuration is proved equal to the RTL, but no capture cycle is simulated or timed), glitch power, and glitches on clocks and resets in the equivalence runs. The chip's TopMetal2 grid is proposed, not drawn or checked. The mutant `read_fy` (never reset) cannot be seen at any port. The checks on the design's own registers run only in the project's builds of the testbench. With an empty window, a start event sampled on the edge after the last pixel sets `OVERRUN` although no field is late (review row S17). The spares serve a path only where its slack covers their delay, which leaves 337 of the 1,181 fold-stage registers and about a quarter of those of the resampler and the output stage without one (run 16); with the three spares that 1.3 took, a capture register of SRAM bank 3 and three buffers beside it lie beyond 165 um of a free `nand2_1` or `nand3_1` (run 18). The equivalence checker names only the first difference from the 1.2 RTL that it proves (`OVERRUN`); the bench on the 1.2 RTL shows the `ID` difference. The known limitations are listed in `doc/release_notes.rst`.

## Build and test

The test command, which CI runs, is

    make test

It runs the model's tests on 1.0 and on the patched copies of 1.1 and 1.3, the vector check, the sign-off command's lock, design, bench, coverage and mutant checks for 1.0, 1.1 and 1.3 side by side with the validation, lock and design checks of the 1.2 configuration (whose design is that of 1.1), the flow through global placement, the floorplan check, the equivalence proofs of the placed netlist against the RTL (with `test_mode` at 0 and at 1) and the early sign-off run on the placed DEF. It took 10 minutes on 15 cores in a fresh clone of commit `54b0a23`, with an otherwise empty environment.

`make signoff` rebuilds everything from a clean checkout: release 1.0 to GDS with its post-route timing ECO, its hand-off views (`make handoff`: GDS, LEF, netlist, SPEF, Liberty at the slow and fast corners, SDC and the slice plan with its table), its own checks, the view check and the test-mode equivalence of the routed netlist; the field-overrun ECO (`make eco`), the 1.1 views (`make eco-handoff`) and the ECO's own checks (`make eco-checks`); the spare-cell ECO on that (`make spare`), the 1.2 views with the spare table (`make spare-handoff`) and its own checks (`make spare-checks`); the metal-only change on that (`make metal`), the 1.3 views (`make metal-handoff`) and its own checks (`make metal-checks`); and then the whole sign-off of the four configurations side by side, each with its own folder under `build/signoff/`. It took 73 minutes on 15 cores (run 19), most of it in the four DRC runs. The own checks are the hit latency (`make latency`), the four-state reset simulation (`make xcheck`), the scan shift through every chain of the routed netlist (`make scan-sim-routed`), the slice sites (`make slice-check`), insertion delay and skew (`make clock-check`) and the outline and utilization (`make utilization-check`); for 1.1 also its equivalence with the patched and the released RTL, and for 1.2 the spare check against the plan (`make spare-check`, with `make spare-check-fail` on bad copies) and the equivalence with the patched RTL of 1.1. For 1.3 they are the equivalence with the 1.3 RTL and the listed difference from the 1.2 RTL, the 1.3 bench on the 1.2 RTL against its listed failures (`make metal-bench-released`), the set-term mutants (`make metal-bench-mutants`), and the spare check with the used spares and its bad copies. `make spare-reach` runs the timing what-ifs of the spares, `make metal-whatif` that of the 1.3 change and `make metal-paths` the timing of its paths on both layouts. `make bench` runs the 1.0 testbench on the team's simulator, `make eco-bench` and `make metal-bench` the patched ones, and `make bench-verilator` runs on Verilator, as sign-off does.

The project needs the installed `signoff` command, which is the project's sign-off (only its SIGNOFF PASS signs the block off); OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`; Verilator, Yosys, OpenROAD and KLayout; and the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, which holds everything tool-specific. `build/` may be a link to a folder elsewhere; every result is rebuilt from committed files, and a layout stage runs again only when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `rtl/files.f` in compile order |
| `model/` | bit-exact reference model and its tests |
| `tb/` | self-checking top-level testbench, and the vectors the model generates for it |
| `tests/` | own tests (hit latency, four-state reset, scan shift); test inputs in `tests/cases/` |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | flow settings and layout scripts: floorplan, grid, slice plan, scan, clock, ECO, checks, hand-off |
| `views/` | the hand-off LEF and Liberty views of 1.0, as `make views` copies them from `build/handoff`, those of 1.1 in `views/field_overrun/`, those of 1.2 with the spare table in `views/spare_cells/`, and those of 1.3 with the used spares marked in `views/overrun_swap/` |
| `eco/` | the field-overrun ECO of release 1.1 (patches for a copy of the sources and the layout script), the spare-cell ECO of release 1.2 (plan, its generator and the layout script) and the metal-only change of release 1.3 (patches, the change, its what-if, layout and path scripts, and the lists its checks hold it to) |
| `tools/` | tool-specific scripts and make includes |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off record |
| `doc/` | specification, interface, integration notes, physical design, verification, design review, release notes |
