# Khanka-DVE

Khanka-DVE is the kaleidoscope fold-and-resample engine of a broadcast DVE channel, hardened as one flat block, `khanka_dve`, in IHP SG13G2 at 148.5 MHz (releases 3.0 to 4.1; releases 1.0 to 2.0 run at 140 MHz). It walks the output window in raster order, maps each pixel to a source position by an incremental affine transform, folds it through up to eight conditional mirror reflections on two pipelined fold stages, reads the 2x2 footprint from a 16-tile cache in four 256x32 single-port SRAMs (two-port up to 3.0), filters it bilinearly and hands 10-bit YCbCr 4:4:4 pixels to the keyer. The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, `doc/integration.rst` says what the chip must provide, and `doc/release_notes.rst` describes the releases.

![routed layout](doc/layout.png)

The picture is the routed layout of release 4.0 (run 31). Release 4.1 changes it in five metal and via masks; `doc/layout_4_1_change.png` shows the wires of the twelve nets it changes (run 33).

| target | limit | release 4.1 (run 33) | release 4.0 (run 31) | release 3.0 (run 28) | release 2.0 (run 21) |
| --- | --- | --- | --- | --- | --- |
| core clock, slow 1.08 V 125 C, 5% OCV, 0.21 ns setup uncertainty | 6.734 ns (2.0: 7.1428 ns) | setup slack +0.397 ns | setup slack +0.397 ns | +0.486 ns | +0.416 ns |
| hold at the fast corner, 0.05 ns uncertainty | slack >= 0 | +0.111 ns | +0.111 ns | +0.113 ns | +0.114 ns |
| scan shift at 25 MHz | slack >= 0 | setup +0.773 ns | setup +0.773 ns | +1.011 ns | +0.786 ns |
| scan capture at 25 MHz, one clock a cycle | slack >= 0 | setup +0.773 ns, hold +0.111 ns; gates follow their enables | the same timing, gates open | not timed | not timed |
| `scan_en` to every clock gate `SCE` and scan select (`make gate-sce-paths`) | 30 ns, hold >= 0 | latest `SCE` 5.984 ns; hold +0.216 ns | `SCE` on `test_mode`, no setup check; hold +0.216 ns |  |  |
| clock insertion delay to every flop and SRAM clock pin (`clock-check`) | 2.7 ns | 1.640 to 1.995 ns | 1.640 to 1.995 ns | 1.672 to 2.127 ns | 1.578 to 2.126 ns |
| clock skew (`clock-check`) | 0.6 ns | 0.355 ns | 0.355 ns | 0.455 ns | 0.548 ns |
| SRAM clock pin to its capture registers (`clock-check`; `B_CLK` up to 3.0) | 0.2 ns | `A_CLK` 0.109 ns | `A_CLK` 0.109 ns | 0.146 ns | 0.145 ns |
| SRAM pins' hold at the fast corner (`make sram-paths`) | slack >= 0, margin 0.1 ns | not run on 4.1 (sign-off slacks as 4.0) | `A_MEN` +0.179 ns (no delay cell), `A_ADDR` +0.183 ns, `A_DIN` +0.147 ns |  |  |
| outline and starting utilization (`utilization-check`) | 3:2, 53% | the 4.0 outline and cells | derived again, 1.4956, 52.93%; placed 56.74% of 58% | the 2.0 outline kept, 1.5004, 53.01%; placed 56.35% | 1.5004, 52.93%; placed 56.29% |
| die area | 1,682,200 um2; 4.0 goal 1,300,000 um2 | the same as 4.0 | 1,374.36 x 926.10 um, 1,272,795 um2 | 1,560.12 x 1,047.06 um, 1,633,539 um2 | the same as 3.0 |
| pins (`pin-check`) | names, sides, layers, order | 220 signal pins, equal to 4.0 | 220 signal pins against 3.0, places moved | at their 2.0 places | against 1.3 |
| signal routing Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free |  | the change on Metal2 to Metal4; Via4 and above unchanged | signals on Metal2 to Metal5; nothing on TopMetal2 | the same | the same |
| static IR drop per rail, fed at the chip's TopMetal2 crossings | 3% | 0.040% (VDD), 0.037% (VSS) | 0.040% (VDD), 0.037% (VSS) at 1,704 new points | 0.0433%, 0.0323% | 0.0501% |
| slice registers from their planned sites after routing (`slice-check`) | 2 row heights, both axes | 0.00 | 0.00 | 0.00 | 0.00 |
| hit latency (`make latency`) | 7 cycles | not run on 4.1 (proved equal to 4.0 at `test_mode` 0) | 6 cycles | 6 cycles | 6 cycles |
| sustained workload | 0.45 pixels per cycle | 0.4919, 33,310 cycles | 0.4919, 33,310 cycles | 0.4919, 33,310 cycles | 0.4919, 33,310 cycles |
| hit rate, program of 2 steps | 1.0 pixel per cycle | 1.0 | 1.0 | 1.0 | 1.0 |
| power at the typical corner, workload | 4.0: 28.48 mW (3.0: 28.98 mW) | 28.43 mW | 28.43 mW | 28.48 mW | 26.97 mW |
| workload energy and length | 4.0: 6,478 nJ; 227,445 ns | 6,466 nJ; 227,444.7 ns | 6,466 nJ; 227,444.7 ns | 6,478 nJ; 227,444.7 ns | 6,509 nJ; 241,346.5 ns |
| DRC and LVS | clean | 0 markers (862 rules), LVS clean | 0 markers (862 rules), LVS clean | 0 markers (862 rules), LVS clean | 0 markers (862 rules), LVS clean |
| metal-only change on 4.0 (`[frozen]`, `make gate-masks`) | no cell or base layer changed | 5 masks: Metal2, Via2, Metal3, Via3, Metal4; 12 nets |  |  |  |
| scan capture simulation (`make capture-sim`), fault simulation (own) |  | 403 loads pass; 85.54% of 236,584 faults, 97 of 116 `GATE` faults | fails behind closed gates; 86.23%, 0 of 116 |  |  |
| size | about 30,000 cells; at most 60,000 | the 4.0 cells, 0 added, removed, moved or resized; no spare taken | 26,317 cells (27,041 with buffers and ties), 4 SRAMs, 870 spare and 248 tie cells | 26,270 cells (27,002), 4 SRAMs, 936 spare and 268 tie cells | 27,244 cells, 4 SRAMs, 982 spare and 280 tie cells |
| coverage | 90% lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 29 of 30, 18 of 20 |
| spares: largest distance from a logic cell to a spare of each kit cell (`spare-check`) | 165 um | 152.5 um (no spare taken) | 152.5 um | 140.0 um | 138.1 um |

## Status

**Release 4.1** is a metal-only change of the routed 4.0 layout: every clock gate takes its test enable (`SCE`) from `scan_en` instead of `test_mode`, so that in scan capture each gated register loads only when its gate's enable is 1, and scan patterns can observe the enables of the 58 gates and the logic that forms them. Function, ports, registers and `ID` 0x4B44_5603 are those of 4.0 cycle for cycle, and `test_mode` keeps the bypass of the reset synchronizers. The RTL change is a patch in `eco/gate_test_enable/` that make applies to a copy of the 4.0 sources. The change on the 4.0 database re-drives eleven points of the `test_mode` tree from nets of the `scan_en` tree, with even inversion parity to every `SCE` pin, prunes the three `test_mode` nets to the wire that the reset bypasses need and routes the new branches on Metal2 to Metal4. No cell is added, removed, moved or resized, no spare is taken, and five masks change: Metal2, Via2, Metal3, Via3 and Metal4 (`doc/physical.rst`, section Clock gate test enable from scan_en; `doc/integration.rst`, sections Test and Release 4.1 on a 4.0 chip). Scan capture is now a third mode, timed in both configurations, with one clock per capture cycle (`constraints/khanka_dve_capture.sdc`). The review of the plan is in `doc/design_review.rst` (rows S57 to S70).

The figures of the 4.1 column come from run 33 (`runs/33_release_4_1_layout.rst`): the 4.1 own checks on the layout built from the files of commit `925d36b`, and its whole sign-off with `--record`, which gave **SIGNOFF PASS** (31 checks passed); the 4.0 configuration with the capture mode gave **SIGNOFF PASS** in the same run. **Release 4.1 is commit `5f9f038`** (recorded in the commits after it, which are docs only). On a clean checkout of it, `make signoff` rebuilt 4.0 and 4.1 in 66.7 minutes and gave **SIGNOFF PASS** for both configurations with every own check passing and both record checks matching run 33, and `signoff run signoff/khanka_dve_gate_test_enable.toml --release` then gave SIGNOFF PASS with nothing open (`runs/34_release_4_1.rst`).

**Release 4.0** is the block's cost-reduced derivative: the 3.0 function, ports, registers, power recovery and clock cycle for cycle, `ID` 0x4B44_5603 included, with each tile bank on a single-port `RM_IHPSG13_1P_256x32_c2_bm_bist` instead of the two-port macro, in a die 22.1% smaller (1,272,795 um2 against 1,633,539 um2). The change stays behind the SRAM wrapper (`rtl/sram_1p_256x32.sv`): `A_MEN` is the write or the read enable, `A_WEN` the write enable, `A_REN` its complement so that a fill never writes through, and the address is selected by the write enable (specification, section Memory). The outline is derived again from the 4.0 netlist, the pins keep their 3.0 names, sides, layers and order, the chip's feed points are made again over the new die, the stall-path search starts at every pin the read enable can reach, and the layout bounds `scan_en` by 30 ns instead of freeing it (`doc/physical.rst`, section Single-port SRAMs and the smaller die). The review of the plan is in `doc/design_review.rst` (rows S46 to S56).

The figures of the 4.0 column come from the whole sign-off run 31 (`runs/31_release_4_0_layout.rst`) with `--record`, on the layout built from the files of commit `8e1316e`, which gave **SIGNOFF PASS** (30 checks passed), and every own check passed on that layout. **Release 4.0 is commit `1611c1b`** (recorded in the commit after it; the later commits are docs only). On a clean checkout of it, `make signoff` rebuilt 4.0 in 28.2 minutes and gave **SIGNOFF PASS** with every own check passing and the record check matching run 31, and `signoff run signoff/khanka_dve.toml --release` then gave SIGNOFF PASS with nothing open (`runs/32_release_4_0.rst`).

**Release 3.0** (commit `6a69e1f`) is the block's 148.5 MHz speed grade on the two-port SRAMs; its column is run 28's. `make release-3.0` checks out `6a69e1f` in a git worktree under `build/release_3_0` and runs its own `make signoff` there; it ran once (`runs/30_release_3_0_rebuild.rst`) and gave SIGNOFF PASS with every own check passing and the record check matching run 28. That commit's `make release-2.0` rebuilds **release 2.0** (commit `abc1d71`, the 2.0 column is run 21's), whose `make release-1.3` rebuilds **releases 1.0 to 1.3**: 1.0 is `2b7d6a2`, 1.1 `4304858`, 1.2 `2537004` and 1.3 `54b0a23`. No locked copy stands beside a worktree, so its lock check is not applicable there.

Closed: the specification, reference model, RTL and the locked testbench; constraints for function, shift and capture; synthesis, floorplan, power grid, slice placement, scan, spares, clock tree, routing, the post-route timing ECO, fill and GDS, at 6.734 ns in the 4.0 die; the metal-only change of 4.1 on the routed 4.0 database with its layer comparison; equivalence of both routed netlists with their RTL at `test_mode` 0 and 1, of the 4.0 RTL with that of 3.0 outside the SRAM wrappers, and of the 4.1 RTL with that of 4.0 at `test_mode` 0, with the difference at `test_mode` 1 at the points the checker names; the scan capture simulation and the own fault simulation; the `scan_en` bound at every `SCE` pin; the wrapper's directed run and its 27 mutants; the hand-off views of 4.0 in `views/` and of 4.1 in `views/gate_test_enable/`, compared by sign-off; the pin checks; the feed points; the integration notes. No item is pending, so the project keeps no pending list.

Open and not judged: DRC density rules, the inside of the SRAMs, glitch power, and glitches on clocks and resets in the equivalence runs. The chip's TopMetal2 grid is proposed, not drawn or checked. What the single-port macro does with `A_DOUT` on a write rests on the kit's simulation model; the datasheet does not say. The equivalence run against the 3.0 RTL boxes both wrappers, so it proves only that nothing outside them changed; the wrapper rests on simulation (the locked bench, `make wrapper-check`, its assertion and `make wrapper-mutants`). A swap during a fill cannot be made at the ports, so the directed run forces the tag clear to reach that case. `A_DLY` is checked by no simulation, since the kit's model ignores it. The locked testbench misses five mutants: `read_fy` never reset, which no port shows, and four of the read enables, which only add reads and which the own read checker catches; it also passes the wrapper's `A_REN` mutant in two of its twelve runs. Sign-off's power prices the SRAM enables' duties apart, which shows 4.0's macros 0.049 mW above 3.0's although their enables spend the same energy (review row S53); the goals are judged on sign-off's figure, which carries it. Sign-off's own RTL-to-netlist check rests 651 of its compare points on random simulation; the own equivalence runs are whole proofs. `make power-activity` stops on registers that the RTL declares in a module and writes from generate blocks (the output stage's entries, the configuration registers' mirror words), so the registers' activity is not given for 3.0 or 4.0. With an empty window, a start event sampled on the edge after the last pixel sets `OVERRUN` although no field is late (review row S17). In 4.1, a one-clock capture cannot test the enable at 1 of the two gates in front of the SRAM capture registers, or a fault that keeps either closed, since their registers take the SRAM outputs, which no load sets; their enable at 0 is checked only where the SRAM model's word differs from the held bit. The beat gate's enable is the `fs_data_valid` input, tested only where the chip's patterns drive it in capture. The capture simulation's reference is the synthesized 4.1 netlist, so the RTL's own behaviour in capture rests on the equivalence runs. The 4.1 RTL's difference from 4.0 at `test_mode` 1 is checked only at the 16 points the checker names. The fault simulation uses random patterns alone, so its 4.1 coverage (85.54%) lies below that of 4.0 (86.23%): random loads seldom open the register-write decodes, and the chip's ATPG reach is not shown. `ID` does not tell 4.0 from 4.1, so the chip must know each part's mask revision before it picks a pattern set. The known limitations are listed in `doc/release_notes.rst`.

## Build and test

The test command, which CI runs, is

    make test

It runs the model's tests, the vector check, the fault simulator's small cases, the sign-off command's lock, design, bench, coverage and mutant checks of 4.0 and of the patched 4.1 copy, the read checker beside the testbench with its directed runs, the single-port wrapper's directed run and its mutants, the flow through global placement, the floorplan check, the equivalence proofs of the placed netlist against the RTL (with `test_mode` at 0 and at 1), the equivalence of the 4.0 RTL with the 3.0 RTL outside the SRAM wrappers and with a broken copy of it, and the early sign-off run on the placed DEF. It took 10.5 minutes on 15 cores in a fresh clone of commit `c4cc97d`, with an otherwise empty environment.

`make signoff` rebuilds release 4.0 from a clean checkout: the layout to GDS with its post-route timing ECO, the hand-off views (`make handoff`: GDS, LEF, netlist, SPEF, Liberty at the slow and fast corners, SDC, the slice plan with its table and the spare table, each naming the layout revision), the own checks, the view check, the equivalence of the routed netlist at `test_mode` 0 and 1 and of the RTL with that of 3.0 outside the SRAM wrappers and with its broken copy, and the whole 4.0 sign-off run in `build/signoff/khanka_dve`. It then makes the 4.1 change on the routed 4.0 database, its views in `build/eco/gate_test_enable/handoff`, its own checks (`make gate-checks`) and the whole 4.1 sign-off run in `build/signoff/khanka_dve_gate_test_enable`. It took 66.7 minutes on 15 cores in a clean clone (run 34), 32 of them for 4.0, most of each sign-off in the DRC. The 4.1 own checks are the layer comparisons with 4.0 (`make gate-layers`, `make gate-masks` and its failing case), the view and pin checks, the equivalence runs (`make gate-equivalence`, `-released`, `-capture`), the scan shift, the four-state reset run of the 4.1 copy, the spare checks, the `scan_en` bound (`make gate-sce-paths` and its failing case), the capture simulation with its failing cases (`make capture-sim`, `capture-sim-fail`, `capture-sim-stuck`), the fault simulation (`make fault-sim`, `fault-sim-check`) and the slice, clock and stall checks. The own checks are the hit latency (`make latency`), the four-state reset simulation (`make xcheck`), a four-state field per bank with unknown words at weight 0 (`make xweight`), the read checker (`make read-check`), the mutants of the almost-full compares (`make bench-mutants`), the single-port wrapper's directed run and its mutants (`make wrapper-check`, `make wrapper-mutants`), the scan shift through every chain of the routed netlist (`make scan-sim-routed`), the slice sites (`make slice-check`), insertion delay and skew (`make clock-check`), the outline and utilization (`make utilization-check`), the spare check against the flow's plan (`make spare-check`, with `make spare-check-fail` on bad copies), the pin check against the 3.0 LEF (`make pin-check`, with `make pin-check-fail`) and the feed points against the layout (`make feed-points-check`). `make read-mutants` runs the read checker's mutants, `make sram-paths` times the SRAM pins and `scan_en`, and `make path-classes` sorts the near-failing setup paths at each stage. `make power-table` gives the power by unit, kind and clock, and `make power-analysis-3.0` the same for 3.0 after `make release-3.0`. `make bench` runs the testbench on the team's simulator and `make bench-verilator` on Verilator, as sign-off does.

The project needs the installed `signoff` command, which is the project's sign-off (only its SIGNOFF PASS signs the block off); OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`; Verilator, Yosys, OpenROAD and KLayout; and the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, which holds everything tool-specific. `build/` may be a link to a folder elsewhere; every result is rebuilt from committed files, and a layout stage runs again only when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `rtl/files.f` in compile order |
| `model/` | bit-exact reference model and its tests |
| `tb/` | the locked self-checking top-level testbench, and the vectors the model generates for it |
| `tests/` | own tests (hit latency, four-state reset, scan shift, scan capture, stuck-at fault simulation, SRAM reads); test inputs in `tests/cases/` |
| `constraints/` | SDC for the functional, scan-shift and scan-capture modes |
| `flow/` | flow settings and layout scripts: floorplan, pins, grid, slice plan, spares, scan, clock, ECO, checks, power tables, hand-off |
| `views/` | the hand-off LEF, Liberty views and spare table of 4.0, as `make views` copies them from `build/handoff`, those of 4.1 in `views/gate_test_enable/` (`make gate-views`), and the 3.0 LEF in `views/release_3_0/` for the pin check |
| `eco/` | the 4.1 RTL patch, the change script on the 4.0 database, its timing and point-list scripts |
| `tools/` | tool-specific scripts, make includes and log excerpts |
| `signoff/` | sign-off configuration, the chip's feed points and the locked limits |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off record |
| `doc/` | specification, interface, integration notes, physical design, verification, design review, release notes |
