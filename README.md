# Khanka-DVE

Khanka-DVE is the kaleidoscope fold-and-resample engine of a broadcast DVE channel, hardened as one flat block, `khanka_dve`, in IHP SG13G2 at 140 MHz. It walks the output window in raster order, maps each pixel to a source position by an incremental affine transform, folds it through up to eight conditional mirror reflections on two pipelined fold stages, reads the 2x2 footprint from a 16-tile cache in four 256x32 two-port SRAMs, filters it bilinearly and hands 10-bit YCbCr 4:4:4 pixels to the keyer. The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, `doc/integration.rst` says what the chip must provide, and `doc/release_notes.rst` describes the releases.

![routed layout](doc/layout.png)

The picture is the routed layout of release 2.0 (run 21).

| target | limit | release 2.0 (run 21) | release 1.3 (run 18) | release 1.0 (run 11) |
| --- | --- | --- | --- | --- |
| core clock, slow 1.08 V 125 C, 5% OCV, 0.21 ns setup uncertainty | 7.1428 ns | setup slack +0.416 ns | +0.367 ns | +0.373 ns |
| hold at the fast corner, 0.05 ns uncertainty | slack >= 0 | +0.114 ns | +0.113 ns | +0.113 ns |
| scan shift at 25 MHz | slack >= 0 | setup +0.786 ns | +1.308 ns | +1.384 ns |
| clock insertion delay to every flop and SRAM clock pin (`clock-check`) | 2.7 ns | 1.578 to 2.126 ns | 1.813 to 2.339 ns | 1.813 to 2.332 ns |
| clock skew (`clock-check`) | 0.6 ns | 0.548 ns | 0.526 ns | 0.519 ns |
| SRAM `B_CLK` to its capture registers (`clock-check`) | 0.2 ns | 0.145 ns | 0.151 ns | 0.151 ns |
| outline and starting utilization (`utilization-check`) | 3:2, 53% | 1.5004, 52.93%; placed 56.29% of 58% | 1.5012, 52.9%; placed 57.73% | 1.5012, 52.9%; placed 55.2% |
| die area | 1,682,200 um2 | 1,560.12 x 1,047.06 um, 1,633,539 um2 | 1,583.64 x 1,062.18 um, 1,682,111 um2 | the same as 1.3 |
| pins against release 1.3 (`pin-check`) | names, sides, layers, order | 220 signal pins, the same | | |
| signal routing Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free |  | signals on Metal2 to Metal5; nothing on TopMetal2 | the same; the 1.3 change on Metal1 to Metal3 | the same |
| static IR drop per rail, fed at the chip's TopMetal2 crossings | 3% | 0.0501% | 0.0423% | 0.0424% (run 13) |
| slice registers from their planned sites after routing (`slice-check`) | 2 row heights, both axes | 0.00 | 0.00 | 0.00 |
| hit latency (`make latency`) | 7 cycles | 6 cycles | 6 cycles | 6 cycles |
| sustained workload | 0.45 pixels per cycle | 0.4919, 33,310 cycles | 0.4919, 33,310 cycles | 0.4919 |
| hit rate, program of 2 steps | 1.0 pixel per cycle | 1.0 | 1.0 | 1.0 |
| power at the typical corner, workload | 32.5 mW | 26.97 mW | 44.24 mW | 44.22 mW |
| workload energy and length | 7,843 nJ; 241,347 ns | 6,509 nJ; 241,346.5 ns | 10,677 nJ; 241,346.5 ns | |
| DRC and LVS | clean | 0 markers (862 rules), LVS clean | 0 markers (862 rules), LVS clean | 0 markers (main and extra rules), LVS clean |
| size | about 30,000 cells; at most 60,000 | 27,244 cells at synthesis, 4 SRAMs, 982 spare and 280 tie cells | 29,448 logic cells, 4 SRAMs, 1,242 spare and tie cells | 29,373 cells at synthesis |
| coverage | 90% lines and branches | 100%, 100% | 100%, 99.5% | 100%, 99.5% |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| spares: largest distance from a logic cell to a spare of each kit cell (`spare-check`) | 165 um | 138.1 um | 155.0 um; after the 1.3 change 169.4 um to a free `nand2_1` and 174.7 um to a free `nand3_1` | |

## Status

**Release 2.0** is the block's first all-layer respin. It keeps the function, ports and registers of release 1.3 cycle for cycle, `ID` 0x4B44_5603 included, and recovers the power that clocked registers holding their value: 47 new clock gates for the configuration registers, the cache tags, the fill port's beat register and the output entries, and an SRAM read only where the bank's weight is not zero and its outputs do not already hold the word. The workload draws 26.97 mW at the typical corner against 44.24 mW for 1.3 and a goal of 32.5 mW. The outline is derived again from the 2.0 netlist at 3:2 and 53%, the pins keep the names, sides, layers and order of 1.3, and the spares of the 1.2 plan are placed by the flow after global placement. The analysis, the changes and their result are in `doc/physical.rst` (section Power), and the review of the plan in `doc/design_review.rst` (rows S22 to S31). It is commit `abc1d71`. On a clean checkout of it, `make signoff` rebuilt 2.0 and gave **SIGNOFF PASS** with every own check passing and the figures of run 21, and `signoff run signoff/khanka_dve.toml --release` then gave SIGNOFF PASS with nothing open (`runs/23_release_2_0.rst`).

The figures of the 2.0 column come from the whole sign-off run 21 (`runs/21_release_2_0_layout.rst`) with `--record`, on the layout built from the files of commit `3819a0d`, which gave **SIGNOFF PASS** (30 checks passed), and every own check passed on that layout. The 1.3 column is run 18's, the 1.0 column run 11's.

**Releases 1.0 to 1.3** were changes on the routed layout of the release before, and their patches, scripts and views stay at their release commits: 1.0 is `2b7d6a2`, 1.1 `4304858`, 1.2 `2537004` and 1.3 `54b0a23`. `make release-1.3` checks out `54b0a23` in a git worktree under `build/release_1_3` and runs its own `make signoff` there, which rebuilds 1.0, 1.1, 1.2 and 1.3 and signs off all four; a clean clone of one of the earlier commits and its `make signoff` rebuilds that release and the ones under it. No locked copy stands beside the worktree, so its lock check is not applicable there. `make release-1.3` ran once (`runs/22_release_1_3_rebuild.rst`): every build step and own check passed and 1.0, 1.1 and 1.2 gave SIGNOFF PASS, while the 1.3 run, one of four side by side, was ended for want of memory; run again alone (`RELEASE_1_3_GOALS=signoff-run-khanka_dve_overrun_swap`), it gave SIGNOFF PASS, and every run's record check matched the released figures.

Closed: the specification, reference model, RTL and the locked testbench; constraints for both modes; synthesis, floorplan, power grid, slice placement, scan, spares, clock tree, routing, the post-route timing ECO, fill and GDS; equivalence of the routed netlist with the RTL at `test_mode` 0 and 1, and of the 2.0 RTL with that of 1.3 at the listed points and, with those changes written into the 1.3 RTL, as a proof; the hand-off views in `views/`, compared by sign-off; the pin check against the 1.3 LEF; the integration notes. No item is pending, so the project keeps no pending list.

Open and not judged: DRC density rules, the inside of the SRAMs, scan capture (its configuration is proved equal to the RTL, but no capture cycle is simulated or timed, and scan cannot observe the enables of the 47 new gates), glitch power, and glitches on clocks and resets in the equivalence runs. The chip's TopMetal2 grid is proposed, not drawn or checked. The locked testbench misses three mutants of 2.0, `read_fy` never reset, which no port shows, and two of the new read enables, which the own read checker catches; sign-off refuses a pending row under its passing mutant check, so they are listed in `doc/verification.rst`. The read checker's own mutant of a 7-bit held-word compare survives every run, since no run makes the case. The equivalence checker names at most 16 differing registers, so the listed points are checked on that subset. With an empty window, a start event sampled on the edge after the last pixel sets `OVERRUN` although no field is late (review row S17). The known limitations are listed in `doc/release_notes.rst`.

## Build and test

The test command, which CI runs, is

    make test

It runs the model's tests, the vector check, the sign-off command's lock, design, bench, coverage and mutant checks, the read checker beside the testbench, the flow through global placement, the floorplan check, the equivalence proofs of the placed netlist against the RTL (with `test_mode` at 0 and at 1), the equivalence of the 2.0 netlist with the 1.3 RTL and its bad list, and the early sign-off run on the placed DEF. It took 9.6 minutes on 15 cores in a fresh clone of commit `abc1d71`, with an otherwise empty environment.

`make signoff` rebuilds release 2.0 from a clean checkout: the layout to GDS with its post-route timing ECO, the hand-off views (`make handoff`: GDS, LEF, netlist, SPEF, Liberty at the slow and fast corners, SDC, the slice plan with its table and the spare table), the own checks, the view check, the equivalence of the routed netlist at `test_mode` 0 and 1 and of the RTL with that of 1.3, and then the whole sign-off run in `build/signoff/khanka_dve`. It took 42 minutes on 15 cores (run 23), most of it in the DRC. The own checks are the hit latency (`make latency`), the four-state reset simulation (`make xcheck`), the read checker (`make read-check`), the scan shift through every chain of the routed netlist (`make scan-sim-routed`), the slice sites (`make slice-check`), insertion delay and skew (`make clock-check`), the outline and utilization (`make utilization-check`), the spare check against the flow's plan (`make spare-check`, with `make spare-check-fail` on bad copies) and the pin check against the 1.3 LEF (`make pin-check`, with `make pin-check-fail`). `make power-table` and `make power-activity` give the power by unit, kind and clock and the registers' activity, and `make power-analysis-1.3` the same for 1.3 after `make release-1.3`. `make bench` runs the testbench on the team's simulator and `make bench-verilator` on Verilator, as sign-off does.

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
| `views/` | the hand-off LEF, Liberty views and spare table of 2.0, as `make views` copies them from `build/handoff`, and the 1.3 LEF in `views/release_1_3/` for the pin check |
| `tools/` | tool-specific scripts, make includes and log excerpts |
| `signoff/` | sign-off configuration, the chip's feed points and the locked limits |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off record |
| `doc/` | specification, interface, integration notes, physical design, verification, design review, release notes |
