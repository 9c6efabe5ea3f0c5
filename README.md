# Khanka-DVE

Khanka-DVE is the kaleidoscope fold-and-resample engine of a broadcast DVE channel, hardened as one flat block, `khanka_dve`, in IHP SG13G2 at 148.5 MHz. It walks the output window in raster order, maps each pixel to a source position by an incremental affine transform, folds it through up to eight conditional mirror reflections on two pipelined fold stages, reads the 2x2 footprint from a 16-tile cache in four 256x32 single-port SRAMs, filters it bilinearly and hands 10-bit YCbCr 4:4:4 pixels to the keyer. Release 5.0 is the block for a second chip, whose slot for each DVE channel is 2:1 (width to height); release 4.1 stays the block of the 3:2 slot. The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, `doc/integration.rst` says what the chip must provide, and `doc/release_notes.rst` describes every release.

![routed layout of release 5.0](doc/layout.png)

The routed layout of release 5.0 (run 39): the four SRAMs in two pairs by the north-east, the fold stages in the south-west.

| target | limit or goal | release 5.0 (run 39) | release 4.1 (run 33) |
| --- | --- | --- | --- |
| outline (`make utilization-check`) | 4.1: 3:2 core (specification); 5.0: 2:1 die (second chip's slot) | die 1,610.04 x 805.14 um, 1.9997:1; core 1,586.88 x 782.46 um | core 1,351.68 x 903.42 um, 1.4956:1; die 1,374.36 x 926.10 um |
| die area | 1,682,200 um2; goal 1,300,000 um2 | 1,296,308 um2 | 1,272,795 um2 |
| utilization, floorplan and placed | 53% within 0.5 points; placed at most 58% | 52.94%; 56.84% | 52.93%; 56.74% |
| core clock, slow 1.08 V 125 C, 5% OCV, 0.21 ns setup uncertainty | 6.734 ns | setup slack +0.404 ns | +0.397 ns |
| hold at the fast corner, 0.05 ns uncertainty | slack >= 0 | +0.075 ns | +0.111 ns |
| scan shift and capture at 25 MHz | slack >= 0 | setup +1.304 ns, capture hold +0.075 ns | +0.773 ns, +0.111 ns |
| `scan_en` to every clock gate `SCE` and scan select (`make sce-paths`) | 30 ns, hold >= 0 | latest `SCE` 5.192 ns; hold +0.354 ns | 5.984 ns; +0.216 ns |
| clock insertion delay (`make clock-check`) | 2.7 ns | 1.824 to 2.245 ns | 1.640 to 1.995 ns |
| clock skew (`make clock-check`) | 0.6 ns | 0.421 ns | 0.355 ns |
| `A_CLK` to its capture registers (`make clock-check`) | 0.2 ns | 0.104 ns | 0.109 ns |
| SRAM read, `A_CLK` to the capture registers (`make sram-paths`) | slack >= 0 | +0.487 ns, through the select | |
| SRAM pins' hold at the fast corner (`make sram-paths`) | slack >= 0, margin 0.1 ns | `A_MEN` +0.217 ns (no delay cell), `A_ADDR` +0.172 ns, `A_DIN` +0.174 ns | `A_MEN` +0.179 ns, `A_ADDR` +0.183 ns, `A_DIN` +0.147 ns (run 31) |
| pins (`make pin-check`) | 4.1's names, sides, layers and order | 220 signal pins, 0 differences; places moved | equal to 4.0 |
| signal routing Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | | signals on Metal2 to Metal5, nothing on TopMetal2 | the same |
| static IR drop per rail, fed at the chip's TopMetal2 crossings | 0.10%, the block's share of 3% per rail | 0.050% (VDD), 0.060% (VSS) at 1,722 points | 0.040%, 0.037% at 1,704 points |
| slice registers and cells from their planned sites after routing (`make slice-check`) | 2 row heights | 0.00, 732 of 732 | 0.00, 492 of 492 |
| hit latency (`make latency`) | 7 cycles | 6 cycles | 6 cycles (run 31) |
| sustained workload; hits | 0.45 pixels per cycle; 1.0 | 0.4919, 33,310 cycles; 1.0 | 0.4919, 33,310 cycles; 1.0 |
| pixels with an SRAM model that shows the written word after a plain write (`make bench-plain-write`) | every pixel of the reference model | pass | fails in 6 of 7 runs (the RTL of `2514eff`, proved equal to 4.1's) |
| power at the typical corner, workload | 4.1: 28.48 mW; 5.0: 28.70 mW (budget) | 28.546 mW | 28.43 mW |
| workload energy and length | 4.1: 6,478 nJ; 5.0: 6,528 nJ; 227,445 ns | 6,493 nJ; 227,444.7 ns | 6,466 nJ; 227,444.7 ns |
| DRC and LVS | clean | 0 markers (862 rules), LVS clean | 0 markers (862 rules), LVS clean |
| scan capture simulation (`make capture-sim`); own fault simulation (`make fault-sim`) | | 403 loads pass; 84.93% of 241,594 faults | 403 loads pass; 85.54% of 236,584 faults |
| size | about 30,000 cells; at most 60,000 | 26,490 cells (27,220 with buffers and ties), 4 SRAMs, 922 spare and 264 tie cells | 26,317 cells, 4 SRAMs, 870 spare and 248 tie cells |
| coverage | 90% lines and branches | 100%, 98.3% | 100%, 100% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | 28 of 30, 17 of 20 |
| spares: largest distance from a logic cell to a spare of each kit cell (`make spare-check`) | 165 um | 149.0 um, 132 clusters | 152.5 um |

Release 5.0 does not have the specification's 3:2 outline, by design: it fills the second chip's 2:1 slot. Release 4.1 has the 3:2 outline. The columns of earlier releases are in `doc/release_notes.rst`.

## Status

**Release 5.0** is the 4.1 block laid out again in a 2:1 die for the second chip's slot, with every mask new. Registers, ports, `ID` 0x4B44_5603, clocks, port budgets, the SRAMs and the test modes are those of 4.1, and so are the pixels and their cycles wherever an SRAM keeps its output word across a write, as the kit's model does. Unlike 4.1, 5.0 takes the words of each read on the edge after the read, into held registers when the pipeline stands, so its pixels do not depend on the SRAM output after a fill's plain write, for which the macro's datasheet gives no value; and the RTL's assertions are off in the test modes (`doc/specification.rst`, section Memory). The die is derived at 2:1 from the netlist at 53%, and the four SRAMs stand as two pairs side by side by the north-east, each facing across its own channel (`doc/physical.rst`, section Release 5.0; `doc/integration.rst`, section Release 5.0 in the 2:1 slot). The review of the plan is in `doc/design_review.rst` (rows S71 to S90 for the plan, S91 to S98 for the read copy).

The figures of the 5.0 column come from run 39 (`runs/39_release_5_0_read_copy.rst`): every own check and the whole sign-off with `--record` on the layout built from the files of commit `d4b5c9f`, which gave **SIGNOFF PASS** (30 checks passed). The 4.1 column is run 33's; `make release-4.1` rebuilt 4.0 and 4.1 from `5f9f038` and gave SIGNOFF PASS for both (run 37). **Release 5.0 is commit `cabf625`**; the commits after it are records and documents only. On a fresh clone of it, `make signoff` rebuilt 5.0 in 36.0 minutes and gave **SIGNOFF PASS** with every own check passing, the record check matching run 39 and the final DEF equal to run 39's, and `signoff run signoff/khanka_dve.toml --release` then gave SIGNOFF PASS with nothing open (`runs/40_release_5_0.rst`). The first 5.0 layout, commit `2514eff` (runs 36 and 38), has the 4.1 RTL and its reliance on the SRAM output across a write, and is replaced.

Release 5.0 leaves open what 4.1 left open, and the assumptions of the second chip's slot: its size, its TopMetal2 plan and the block's share of the drop are taken from the plan and the first chip and must be confirmed. The list of open items, each with its reason, is in `doc/release_notes.rst` (sections Release 5.0 and Known limitations). No item is pending, so the project keeps no pending list.

## Build and test

The test command, which CI runs, is

    make test

It runs the model's tests, the vector check, the fault simulator's small cases, the sign-off command's lock, design, bench, coverage and mutant checks, the read checker with its directed runs, the single-port wrapper's directed run with its pin check and its mutants, the flow through global placement, the floorplan and utilization checks with the utilization check's failing cases, the equivalence proofs of the placed netlist against the RTL (with `test_mode` at 0 and at 1), the bench and the wrapper's cases on an SRAM model that shows the written word after a plain write (`make bench-plain-write`), scan shift entered during a fill with the assertions live (`make shift-entry`), and the early sign-off run on the placed DEF. It took 9.8 minutes on 15 cores in a fresh clone of commit `cabf625`, with an otherwise empty environment.

`make signoff` rebuilds release 5.0 from a clean checkout: the layout to GDS with its post-route timing ECO, the hand-off views (`make handoff`: GDS, LEF, netlist, SPEF, Liberty at the slow and fast corners, SDC for the three modes, the slice plan and the spare table, each naming layout revision 5.0), every own check (`make own-checks`), the view check, the equivalence runs and the whole sign-off run in `build/signoff/khanka_dve`. It took 36.0 minutes on 15 cores in a fresh clone (run 40), most of it in the DRC. `make release-4.1` checks out `5f9f038` in a git worktree under `build/release_4_1` and runs its own `make signoff`, which rebuilds 4.0 and 4.1 (72.1 minutes, run 37); that commit's `make release-3.0` reaches 3.0 and every release before. The other targets are listed in `tools/README.rst`.

The project needs the installed `signoff` command, which is the project's sign-off (only its SIGNOFF PASS signs the block off); OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`; Verilator, Yosys, OpenROAD and KLayout; and the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, which holds everything tool-specific. `build/` may be a link to a folder elsewhere; every result is rebuilt from committed files, and a layout stage runs again only when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `rtl/files.f` in compile order |
| `model/` | bit-exact reference model and its tests |
| `tb/` | the locked self-checking top-level testbench, and the vectors the model generates for it |
| `tests/` | own tests (hit latency, four-state reset, scan shift, scan capture, stuck-at fault simulation, SRAM reads); test inputs and the wrapper's directed harness in `tests/cases/`, with the SRAM model that shows the written word after a plain write |
| `constraints/` | SDC for the functional, scan-shift and scan-capture modes |
| `flow/` | flow settings and layout scripts: outline, floorplan, pins, grid, slice plan, spares, scan, clock, ECO, checks, power tables, hand-off |
| `views/` | the hand-off LEF, Liberty views and spare table of 5.0, as `make views` copies them from `build/handoff`, and those of 4.1 in `views/release_4_1/`, whose LEF is the reference of the pin check |
| `tools/` | tool-specific scripts, make includes and log excerpts |
| `signoff/` | sign-off configuration, the chip's feed points and the locked limits |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off record |
| `doc/` | specification, interface, integration notes, physical design, verification, design review, release notes |
