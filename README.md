# Khanka-DVE

Khanka-DVE is the kaleidoscope fold-and-resample engine of a broadcast DVE channel, hardened as one flat block, `khanka_dve`, in IHP SG13G2 at 148.5 MHz (release 3.0; releases 1.0 to 2.0 run at 140 MHz). It walks the output window in raster order, maps each pixel to a source position by an incremental affine transform, folds it through up to eight conditional mirror reflections on two pipelined fold stages, reads the 2x2 footprint from a 16-tile cache in four 256x32 two-port SRAMs, filters it bilinearly and hands 10-bit YCbCr 4:4:4 pixels to the keyer. The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, `doc/integration.rst` says what the chip must provide, and `doc/release_notes.rst` describes the releases.

![routed layout](doc/layout.png)

The picture is the routed layout of release 3.0 (run 28).

| target | limit | release 3.0 (run 28) | release 2.0 (run 21) | release 1.3 (run 18) |
| --- | --- | --- | --- | --- |
| core clock, slow 1.08 V 125 C, 5% OCV, 0.21 ns setup uncertainty | 6.734 ns (2.0 and 1.3: 7.1428 ns) | setup slack +0.486 ns | +0.416 ns | +0.367 ns |
| hold at the fast corner, 0.05 ns uncertainty | slack >= 0 | +0.113 ns | +0.114 ns | +0.113 ns |
| scan shift at 25 MHz | slack >= 0 | setup +1.011 ns | +0.786 ns | +1.308 ns |
| clock insertion delay to every flop and SRAM clock pin (`clock-check`) | 2.7 ns | 1.672 to 2.127 ns | 1.578 to 2.126 ns | 1.813 to 2.339 ns |
| clock skew (`clock-check`) | 0.6 ns | 0.455 ns | 0.548 ns | 0.526 ns |
| SRAM `B_CLK` to its capture registers (`clock-check`) | 0.2 ns | 0.146 ns | 0.145 ns | 0.151 ns |
| outline and starting utilization (`utilization-check`) | 3:2, 53% | the 2.0 outline kept, 1.5004, 53.01%; placed 56.35% of 58% | 1.5004, 52.93%; placed 56.29% | 1.5012, 52.9%; placed 57.73% |
| die area | 1,682,200 um2 | 1,560.12 x 1,047.06 um, 1,633,539 um2 | the same as 3.0 | 1,583.64 x 1,062.18 um, 1,682,111 um2 |
| pins (`pin-check`) | names, sides, layers, order; positions of 2.0 | 220 signal pins at their 2.0 places | against 1.3: names, sides, layers and order | |
| signal routing Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free |  | signals on Metal2 to Metal5; nothing on TopMetal2 | the same | the same; the 1.3 change on Metal1 to Metal3 |
| static IR drop per rail, fed at the chip's TopMetal2 crossings | 3% | 0.0433% (VDD), 0.0323% (VSS) | 0.0501% | 0.0423% |
| slice registers from their planned sites after routing (`slice-check`) | 2 row heights, both axes | 0.00 | 0.00 | 0.00 |
| hit latency (`make latency`) | 7 cycles | 6 cycles | 6 cycles | 6 cycles |
| sustained workload | 0.45 pixels per cycle | 0.4919, 33,310 cycles | 0.4919, 33,310 cycles | 0.4919, 33,310 cycles |
| hit rate, program of 2 steps | 1.0 pixel per cycle | 1.0 | 1.0 | 1.0 |
| power at the typical corner, workload | 28.98 mW (2.0: 32.5 mW) | 28.48 mW | 26.97 mW | 44.24 mW |
| workload energy and length | 6,590 nJ; 227,445 ns (2.0: 7,843 nJ; 241,347 ns) | 6,478 nJ; 227,444.7 ns | 6,509 nJ; 241,346.5 ns | 10,677 nJ; 241,346.5 ns |
| DRC and LVS | clean | 0 markers (862 rules), LVS clean | 0 markers (862 rules), LVS clean | 0 markers (862 rules), LVS clean |
| size | about 30,000 cells; at most 60,000 | 26,270 cells at synthesis (27,002 with buffers and ties), 4 SRAMs, 936 spare and 268 tie cells | 27,244 cells at synthesis, 4 SRAMs, 982 spare and 280 tie cells | 29,448 logic cells, 4 SRAMs, 1,242 spare and tie cells |
| coverage | 90% lines and branches | 100%, 100% | 100%, 100% | 100%, 99.5% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | 29 of 30, 18 of 20 | 29 of 30, 20 of 20 |
| spares: largest distance from a logic cell to a spare of each kit cell (`spare-check`) | 165 um | 140.0 um | 138.1 um | 155.0 um; after the 1.3 change 174.7 um |

## Status

**Release 3.0** is the block's 148.5 MHz speed grade: the function, ports, registers and power recovery of release 2.0 cycle for cycle, `ID` 0x4B44_5603 included, with `clk` at 6.734 ns. The 2.0 RTL at 6.734 ns failed by logic depth in the resampler's horizontal sum and the fold stages, and by the stall's tree at `B_MEN` (run 24). The RTL now forms the SRAM read enables apart from the global enable, chooses the almost-full flag among compares of the registered occupancy and chooses the horizontal sum's weights 0 and 16 after its product, all proved equal to the 2.0 RTL at the outputs and SRAM pins; synthesis runs at its high effort with more late derate, and the clock plan and the layout's constraints changed as `doc/physical.rst` (section Timing at 148.5 MHz) explains. The floorplan keeps the 2.0 die and every pin at its 2.0 place. The workload draws 28.48 mW, 6,478 nJ, against goals of 28.98 mW and 6,590 nJ, tighter than first set (review row S37). The review of the plan is in `doc/design_review.rst` (rows S32 to S45).

The figures of the 3.0 column come from the whole sign-off run 28 (`runs/28_release_3_0_layout.rst`) with `--record`, on the layout built from the files of commit `ca0b352`, which gave **SIGNOFF PASS** (30 checks passed), and every own check passed on that layout. The 2.0 column is run 21's, the 1.3 column run 18's. **Release 3.0 is commit `6a69e1f`** (recorded in the commit after it; the later commits are docs only). On a clean checkout of it, `make signoff` rebuilt 3.0 in 40.4 minutes and gave **SIGNOFF PASS** with every own check passing and the record check matching run 28, and `signoff run signoff/khanka_dve.toml --release` then gave SIGNOFF PASS with nothing open (`runs/29_release_3_0.rst`).

**Release 2.0** (commit `abc1d71`) is the block's first all-layer respin, with the function of 1.3 at 140 MHz and the power recovered by 47 new clock gates and SRAM reads only where they are needed (26.97 mW against 44.24 mW). Its 2.0 column is run 21's. `make release-2.0` checks out `abc1d71` in a git worktree under `build/release_2_0` and runs its own `make signoff` there; it ran once (`runs/27_release_2_0_rebuild.rst`) and gave SIGNOFF PASS with every own check passing and the record check matching run 21. That commit's `make release-1.3` rebuilds **releases 1.0 to 1.3**, which were changes on the routed layout of the release before: 1.0 is `2b7d6a2`, 1.1 `4304858`, 1.2 `2537004` and 1.3 `54b0a23` (run 22). No locked copy stands beside a worktree, so its lock check is not applicable there.

Closed: the specification, reference model, RTL and the locked testbench; constraints for both modes; synthesis, floorplan, power grid, slice placement, scan, spares, clock tree, routing, the post-route timing ECO, fill and GDS, at 6.734 ns; equivalence of the routed netlist with the RTL at `test_mode` 0 and 1, and of the 3.0 RTL with that of 2.0; the hand-off views in `views/`, compared by sign-off; the pin check against the 2.0 LEF with positions; the integration notes. No item is pending, so the project keeps no pending list.

Open and not judged: DRC density rules, the inside of the SRAMs, scan capture (its configuration is proved equal to the RTL, but no capture cycle is simulated or timed, and scan cannot observe the enables of the 47 gates of 2.0), glitch power, and glitches on clocks and resets in the equivalence runs. The chip's TopMetal2 grid is proposed, not drawn or checked. The locked testbench misses five mutants of 3.0: `read_fy` never reset, which no port shows, and four of the read enables, which only add reads and which the own read checker catches; sign-off refuses a pending row under its passing mutant check, so they are listed in `doc/verification.rst`. The equivalence run against the 2.0 RTL proves the outputs and SRAM pins equal with the registers free, not paired one to one. Synthesis joins the RTL's per-bank copies of the hit into one net (review row S39). The energy goal rests on the estimated savings of 2.0 (row S37). With an empty window, a start event sampled on the edge after the last pixel sets `OVERRUN` although no field is late (review row S17). The known limitations are listed in `doc/release_notes.rst`.

## Build and test

The test command, which CI runs, is

    make test

It runs the model's tests, the vector check, the sign-off command's lock, design, bench, coverage and mutant checks, the read checker beside the testbench with its directed test, the flow through global placement, the floorplan check, the equivalence proofs of the placed netlist against the RTL (with `test_mode` at 0 and at 1), the equivalence of the 3.0 netlist with the 2.0 RTL and with a broken copy of it, and the early sign-off run on the placed DEF. It took 10.2 minutes on 15 cores in a fresh clone of commit `6a69e1f`, with an otherwise empty environment.

`make signoff` rebuilds release 3.0 from a clean checkout: the layout to GDS with its post-route timing ECO, the hand-off views (`make handoff`: GDS, LEF, netlist, SPEF, Liberty at the slow and fast corners, SDC, the slice plan with its table and the spare table), the own checks, the view check, the equivalence of the routed netlist at `test_mode` 0 and 1 and of the RTL with that of 2.0 and its broken copy, and then the whole sign-off run in `build/signoff/khanka_dve`. It took 40.4 minutes on 15 cores in a clean clone (run 29), most of it in the DRC. The own checks are the hit latency (`make latency`), the four-state reset simulation (`make xcheck`), a four-state field per bank with unknown words at weight 0 (`make xweight`), the read checker (`make read-check`), the mutants of the almost-full compares (`make bench-mutants`), the scan shift through every chain of the routed netlist (`make scan-sim-routed`), the slice sites (`make slice-check`), insertion delay and skew (`make clock-check`), the outline and utilization (`make utilization-check`), the spare check against the flow's plan (`make spare-check`, with `make spare-check-fail` on bad copies) and the pin check against the 2.0 LEF, positions included (`make pin-check`, with `make pin-check-fail`). `make read-mutants` runs the read checker's mutants. `make power-table` and `make power-activity` give the power by unit, kind and clock and the registers' activity, and `make power-analysis-2.0` the same for 2.0 after `make release-2.0`. `make bench` runs the testbench on the team's simulator and `make bench-verilator` on Verilator, as sign-off does.

The project needs the installed `signoff` command, which is the project's sign-off (only its SIGNOFF PASS signs the block off); OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`; Verilator, Yosys, OpenROAD and KLayout; and the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, which holds everything tool-specific. `build/` may be a link to a folder elsewhere; every result is rebuilt from committed files, and a layout stage runs again only when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `rtl/files.f` in compile order |
| `model/` | bit-exact reference model and its tests |
| `tb/` | the locked self-checking top-level testbench, and the vectors the model generates for it |
| `tests/` | own tests (hit latency, four-state reset, scan shift, SRAM reads); test inputs in `tests/cases/` |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | flow settings and layout scripts: floorplan, pins, grid, slice plan, spares, scan, clock, ECO, checks, power tables, hand-off |
| `views/` | the hand-off LEF, Liberty views and spare table of 3.0, as `make views` copies them from `build/handoff`, and the 2.0 LEF in `views/release_2_0/` for the pin check and the kept outline |
| `tools/` | tool-specific scripts, make includes and log excerpts |
| `signoff/` | sign-off configuration, the chip's feed points and the locked limits |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off record |
| `doc/` | specification, interface, integration notes, physical design, verification, design review, release notes |
