# Khanka-DVE

Khanka-DVE is the kaleidoscope fold-and-resample engine of a broadcast DVE channel, hardened as one flat block, `khanka_dve`, in IHP SG13G2 at 140 MHz. It walks the output window in raster order, maps each pixel to a source position by an incremental affine transform, folds it through up to eight conditional mirror reflections on two pipelined fold stages, reads the 2x2 footprint from a 16-tile cache in four 256x32 two-port SRAMs, filters it bilinearly and hands 10-bit YCbCr 4:4:4 pixels to the keyer. The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, `doc/integration.rst` says what the chip must provide, and `doc/release_notes.rst` describes the releases.

![routed layout](doc/layout.png)

| target | limit | release 1.1 (run 14) | release 1.0 (run 11) |
|---|---|---|---|
| core clock, slow 1.08 V 125 C, 5% OCV, 0.21 ns setup uncertainty | 7.1428 ns | setup slack +0.373 ns | +0.373 ns |
| hold at the fast corner, 0.05 ns uncertainty | slack >= 0 | +0.113 ns | +0.113 ns |
| scan shift at 25 MHz | slack >= 0 | setup +1.308 ns | +1.384 ns |
| clock insertion delay to every flop and SRAM clock pin (`clock-check`) | 2.7 ns | 1.813 to 2.333 ns, with derates | 1.813 to 2.332 ns |
| clock skew (`clock-check`) | 0.6 ns | 0.520 ns with derates (sign-off's own: 0.13 ns) | 0.519 ns |
| SRAM `B_CLK` to its capture registers (`clock-check`) | 0.2 ns | 0.150 ns | 0.151 ns |
| outline and starting utilization (`utilization-check`) | 3:2, 53% | 1.5012, 52.9% | the same |
| die area | 1,682,200 um2 | 1,583.64 x 1,062.18 um, 1,682,111 um2 | the same |
| signal routing Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | | signals on Metal2 to Metal5; nothing on TopMetal2 | the same |
| static IR drop per rail, fed at the chip's TopMetal2 crossings | 3% | 0.0424% (block's share 0.10%) | 0.0424% (run 13) |
| slice registers from their planned sites after routing (`slice-check`) | 2 row heights, both axes | 0.00 | 0.00 |
| hit latency (`make latency`) | 7 cycles | 6 cycles | 6 cycles |
| sustained workload | 0.45 pixels per cycle | 0.4919 | 0.4919 |
| hit rate, program of 2 steps | 1.0 pixel per cycle | 1.0 | 1.0 |
| DRC and LVS | clean | 0 markers (862 rules), LVS clean | 0 markers (main and extra rules), LVS clean |
| size | about 30,000 cells; at most 60,000 | 29,448 logic cells, 4 SRAMs | 29,373 cells at synthesis |
| coverage | 90% lines and branches | 100%, 99.5% | 100%, 99.5% |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| ECO: no cell of 1.0 moved; cells added; nets rerouted | 0; 21; 60 | 0; 19; 51 | |

## Status

**Release 1.1** adds `STATUS` bit 4 `OVERRUN`, which software reads to learn that a start event came while a field was still leaving the pixel port, and an `ID` of 0x4B44_5602. It is a field-overrun ECO on the routed layout of release 1.0: the RTL, model and testbench changes are patches in `eco/field_overrun`, applied by `make eco` to a copy under `build/`, and `eco/field_overrun/layout.tcl` adds 19 cells into free sites of the 1.0 database without moving any of its cells. It is judged by its own sign-off configuration, `signoff/khanka_dve_field_overrun.toml`, with the same limits, a `[frozen]` table that starts at the 1.0 routed database, and goals on the cells moved and added and the nets rerouted. It is commit `4304858`. On a clean checkout of it, `make signoff` rebuilt 1.0 as released and the ECO on it, and gave **SIGNOFF PASS** for both configurations (30 and 31 checks passed), and `signoff run signoff/khanka_dve_field_overrun.toml --release` then gave SIGNOFF PASS with nothing open (`runs/15_release_1_1.rst`). The figures of the 1.1 column come from the whole sign-off run 14 (`runs/14_field_overrun_eco.rst`) on the layout built from the files of commit `5a57aad`, which the clean checkout of `4304858` rebuilt with the same figures; the 1.0 column is run 11's, with the drop of run 13. The ECO's own checks pass on that layout.

**Release 1.0** is commit `2b7d6a2`. It stays buildable exactly as released: `make` rebuilds its database from the unchanged RTL and scripts, and `make signoff` signs it off before the ECO. On a clean checkout of it, `make signoff` and `signoff run --release` gave SIGNOFF PASS with nothing open (`runs/12_release.rst`). Since then both configurations feed the supply at the crossings of a proposed TopMetal2 chip grid (`runs/13_feed_points.rst`); the drop barely moved.

Closed: the specification, reference model, full-size RTL (frozen at commit `a01a0e7`) and testbench; constraints for both modes; synthesis, floorplan, power grid, slice placement, scan, clock tree, routing, the post-route timing ECO, fill and GDS; equivalence with the RTL at `test_mode` 0 and 1; the hand-off views of both releases, committed in `views/` and `views/field_overrun/` and compared by sign-off; the integration notes, with the TopMetal2 grid the block was analysed with and the split of the 3% drop budget; the field-overrun ECO with its patches, its equivalence proofs against the patched RTL and its seen difference from the released RTL, its scan shift with the longer chain, and its own checks. No item is pending, so the project keeps no pending list.

Open and not judged: DRC density rules, the inside of the SRAMs, scan capture (its configuration is proved equal to the RTL, but no capture cycle is simulated or timed), glitch power, and glitches on clocks and resets in the equivalence runs. The chip's TopMetal2 grid is proposed, not drawn or checked. The mutant `read_fy` (never reset) cannot be seen at any port. The checks on the design's own registers run only in the project's builds of the testbench. A start event in the cycle of a swap waits a field behind the new one without setting `OVERRUN`, as the bit's definition gives. The known limitations are listed in `doc/release_notes.rst`.

## Build and test

The test command, which CI runs, is

    make test

It runs the model's tests on 1.0 and on the patched copy of 1.1, the vector check, the sign-off command's lock, design, bench, coverage and mutant checks for both configurations side by side, the flow through global placement, the floorplan check, the equivalence proofs of the placed netlist against the RTL (with `test_mode` at 0 and at 1) and the early sign-off run on the placed DEF. It took 7 minutes on 15 cores in a fresh clone of commit `72ecf42`.

`make signoff` rebuilds everything from a clean checkout: release 1.0 to GDS with its post-route timing ECO, its hand-off views (`make handoff`: GDS, LEF, netlist, SPEF, Liberty at the slow and fast corners, SDC and the slice plan with its table), its own checks, the view check, the test-mode equivalence of the routed netlist and its whole sign-off; then the field-overrun ECO (`make eco`), the 1.1 views (`make eco-handoff`), the ECO's own checks (`make eco-checks`) and the whole sign-off of the ECO configuration. It took 72 minutes (run 15). The own checks are the hit latency (`make latency`), the four-state reset simulation (`make xcheck`), the scan shift through every chain of the routed netlist (`make scan-sim-routed`), the slice sites (`make slice-check`), insertion delay and skew (`make clock-check`) and the outline and utilization (`make utilization-check`); for the ECO also its equivalence with the patched and the released RTL. `make bench` runs the 1.0 testbench on the team's simulator, `make eco-bench` the patched one, and `make bench-verilator` runs on Verilator, as sign-off does.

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
| `views/` | the hand-off LEF and Liberty views of 1.0, as `make views` copies them from `build/handoff`, and those of 1.1 in `views/field_overrun/` |
| `eco/` | the field-overrun ECO of release 1.1: patches for a copy of the sources and the layout script |
| `tools/` | tool-specific scripts and make includes |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off record |
| `doc/` | specification, interface, integration notes, physical design, verification, design review, release notes |
