# Khanka-DVE

Khanka-DVE is the kaleidoscope fold-and-resample engine of a broadcast DVE channel, hardened as one flat block, `khanka_dve`, in IHP SG13G2 at 140 MHz. It walks the output window in raster order, maps each pixel to a source position by an incremental affine transform, folds it through up to eight conditional mirror reflections on two pipelined fold stages, reads the 2x2 footprint from a 16-tile cache in four 256x32 two-port SRAMs, filters it bilinearly and hands 10-bit YCbCr 4:4:4 pixels to the keyer. The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, `doc/integration.rst` says what the chip must provide, and `doc/release_notes.rst` describes the release.

![routed layout](doc/layout.png)

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow 1.08 V 125 C, 5% OCV, 0.21 ns setup uncertainty | 7.1428 ns | setup slack +0.373 ns | 11 |
| hold at the fast corner, 0.05 ns uncertainty | slack >= 0 | +0.113 ns | 11 |
| scan shift at 25 MHz | slack >= 0 | setup +1.384 ns | 11 |
| clock insertion delay to every flop and SRAM clock pin | 2.7 ns | 1.813 to 2.332 ns, with derates | `clock-check`, 11 |
| clock skew | 0.6 ns | 0.519 ns with derates (sign-off's own: 0.136 ns) | `clock-check`, 11 |
| SRAM `B_CLK` to its capture registers | 0.2 ns | 0.151 ns | `clock-check`, 11 |
| outline and starting utilization | 3:2, 53% | 1.5012, 52.9% | `utilization-check`, 11 |
| die area | 1,682,200 um2 | 1,583.64 x 1,062.18 um, 1,682,111 um2 | 11 |
| signal routing Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | | signals on Metal2 to Metal5; nothing on TopMetal2 | 11 |
| static IR drop per rail | 3% | 0.042% with the workload's activity (44.2 mW); 0.92% with default activity | 11; `grid-check` |
| slice registers from their planned sites after routing | 2 row heights, both axes | 0.00 | `slice-check`, 11 |
| hit latency | 7 cycles | 6 cycles | `make latency` |
| sustained workload | 0.45 pixels per cycle | 0.4919 | bench, 11 |
| hit rate, program of 2 steps | 1.0 pixel per cycle | 1.0 | bench, 11 |
| DRC and LVS | clean | 0 markers (main and extra rules), LVS clean | 11 |
| size | about 30,000 cells; at most 60,000 | 29,373 cells at synthesis, 4 SRAMs | synthesis, 11 |
| coverage | 90% lines and branches | 100%, 99.5% | 11 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 11 |

## Status

**Release 1.0** is commit `2b7d6a2`, tagged `v1.0`. On a clean checkout of it, `make signoff` rebuilt everything and gave **SIGNOFF PASS** with 31 checks passed, and `signoff run --release` then gave SIGNOFF PASS with nothing open (`runs/12_release.rst`). The figures above come from the whole sign-off run 11 (`runs/11_whole_signoff_record.rst`) on the layout built from the files of commit `8da69f2`, and the release run on the rebuilt layout gave the same figures. The project's own checks pass on that layout, and the hand-off views in `views/` are its views.

Closed: the specification, reference model, full-size RTL (frozen at commit `a01a0e7`) and testbench, with the field-start delays, the swap races on exact edges, the first sample after `rst_n` and `CONTROL` writes while `COMMIT` is 1 tested; constraints for both modes; synthesis with `FOLD_STAGES` = 2; floorplan, power grid, slice placement with every slice register held on its site, scan insertion, clock tree, routing, a post-route ECO stage on extracted parasitics of both corners, fill and GDS; equivalence with the RTL with `test_mode` at 0 and at 1; the hand-off views, committed and compared by sign-off, and checked against the layout by `make view-check`; the integration notes. No item is pending, so the project keeps no pending list.

Open and not judged: DRC density rules, the inside of the SRAMs, scan capture (its configuration is proved equal to the RTL, but no capture cycle is simulated or timed), glitch power, and glitches on clocks and resets in the equivalence runs. The mutant `read_fy` (never reset) cannot be seen at any port and survives in some runs. The checks on the design's own registers run only in the project's builds of the testbench. The known limitations are listed in `doc/release_notes.rst`.

## Build and test

The test command, which CI runs, is

    make test

It runs the model's tests, the vector check, the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement, the floorplan check, the equivalence proofs of the placed netlist against the RTL (with `test_mode` at 0 and at 1) and the early sign-off run on the placed DEF. It takes about 5 minutes on 15 cores.

`make signoff` rebuilds everything from a clean checkout to GDS, including the ECO stage, writes the hand-off views (`make handoff`: GDS, LEF, netlist, SPEF, Liberty at the slow and fast corners, SDC and the slice plan with its table), runs the project's own checks, the view check and the test-mode equivalence of the routed netlist, and then the whole sign-off. The own checks are the hit latency (`make latency`), the four-state reset simulation (`make xcheck`), the scan shift through every chain of the routed netlist (`make scan-sim-routed`), the slice sites (`make slice-check`), insertion delay and skew (`make clock-check`) and the outline and utilization (`make utilization-check`). `make bench` runs the testbench on the team's simulator, and `make bench-verilator` on Verilator, as sign-off does.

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
| `views/` | the hand-off LEF and Liberty views, as `make views` copies them from `build/handoff` |
| `tools/` | tool-specific scripts and make includes |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off record |
| `doc/` | specification, interface, integration notes, physical design, verification, design review, release notes |
