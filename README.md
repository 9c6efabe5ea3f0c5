# Khanka-DVE

Khanka-DVE is the kaleidoscope fold-and-resample engine of a broadcast DVE channel, hardened as one flat block, `khanka_dve`, in IHP SG13G2 at 140 MHz. It walks the output window in raster order, maps each pixel to a source position by an incremental affine transform, folds it through up to eight conditional mirror reflections on two pipelined fold stages, reads the 2x2 footprint from a 16-tile cache in four 256x32 two-port SRAMs, filters it bilinearly and hands 10-bit YCbCr 4:4:4 pixels to the keyer. The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and `doc/integration.rst` says what the chip must provide.

![routed layout](doc/layout.png)

## Status

The block gives **SIGNOFF PASS** in the whole sign-off run 08 (`runs/08_whole_signoff_pass.rst`) on the layout built from commit `2be22c0`, and the project's own checks pass on the same layout. `make signoff` from a clean checkout of commit `f88c7a5` rebuilt the same layout and gave SIGNOFF PASS with equal figures (`runs/09_clean_checkout_signoff.rst`). The figures below come from run 08 and from the own checks on its layout.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow 1.08 V 125 C, 5% OCV, 0.21 ns setup uncertainty | 7.1428 ns | setup slack +0.386 ns | 08 |
| hold at the fast corner, 0.05 ns uncertainty | slack >= 0 | +0.046 ns | 08 |
| scan shift at 25 MHz | slack >= 0 | setup +1.292 ns | 08 |
| clock insertion delay to every flop and SRAM clock pin | 2.7 ns | 1.755 to 2.293 ns, with derates | `clock-check` on 08's layout |
| clock skew | 0.6 ns | 0.538 ns with derates (sign-off's own: 0.131 ns) | `clock-check`, 08 |
| SRAM `B_CLK` to its capture registers | 0.2 ns | 0.162 ns | `clock-check` |
| outline and starting utilization | 3:2, 53% | 1.5012, 52.9% | `utilization-check` |
| die | | 1,583.64 x 1,062.18 um (1.682 mm2) | 08 |
| signal routing Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | | signals on Metal2 to Metal5; nothing on TopMetal2 | 08 |
| static IR drop per rail | 3% | 0.043% with the workload's activity (44.7 mW); 0.80% with default activity | 08; `grid-check` |
| slice registers from their planned sites after routing | 2 rows | 2.0 rows at most, mean 0.35 | `slice-check` |
| hit latency | 7 cycles | 6 cycles | `make latency` |
| sustained workload | 0.45 pixels per cycle | 0.4919 | bench, 08 |
| hit rate, program of 2 steps | 1.0 pixel per cycle | 1.0 | bench, 08 |
| DRC and LVS | clean | 0 markers, LVS clean | 08 |
| size | about 30,000 cells | 29,373 logic cells, 4 SRAMs | synthesis |
| coverage | 90% lines and branches | 100%, 99.5% | 08 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 08 |

The RTL is frozen at commit `a01a0e7` (see the specification's RTL freeze section).

Closed: the specification, reference model, full-size RTL and testbench; constraints for both modes; synthesis with `FOLD_STAGES` = 2 (29,373 cells, nearest the planned 30,000); floorplan, power grid, slice placement, scan insertion, clock tree, routing, fill and GDS; the hand-off views; the project's own checks.

Open: `signoff/pending` lists `planned_cells`: the locked limits give 60,000 cells as the planned size, twice the requirement's 30,000, so the size check's bar is looser than the requirement; the project's own count stands in. Two more rows there, `bench_start_at_first_sample` and `bench_start_in_swap_cycle`, are bench cases that no port can show or place exactly. The thinnest margins are fast-corner hold into the SRAMs' `A_DIN` (46 ps), the derated clock skew (0.538 against 0.6 ns) and the worst slice register at exactly 2.0 rows. Not judged anywhere: DRC density rules, the inside of the SRAMs, and scan capture (only shift is simulated).

## Build and test

The test command, which CI runs, is

    make test

It runs the model's tests, the vector check, the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement, the floorplan check, the equivalence proof of the placed netlist against the RTL and the early sign-off run on the placed DEF. It takes about 8 minutes on 15 cores.

`make signoff` rebuilds everything from a clean checkout to GDS, writes the hand-off views (`make handoff`: GDS, LEF, netlist, SPEF, Liberty at the slow and fast corners, SDC and the slice plan) and runs the project's own checks and the whole sign-off. The own checks are the hit latency (`make latency`), the four-state reset simulation (`make xcheck`), the scan shift through every chain of the routed netlist (`make scan-sim-routed`), the slice sites (`make slice-check`), insertion delay and skew (`make clock-check`) and the outline and utilization (`make utilization-check`).

The project needs the installed `signoff` command, which is the project's sign-off (only its SIGNOFF PASS signs the block off); OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`; Verilator, Yosys, OpenROAD and KLayout; and the synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`, which holds everything tool-specific. `build/` may be a link to a folder elsewhere; every result is rebuilt from committed files, and a layout stage runs again only when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `rtl/files.f` in compile order |
| `model/` | bit-exact reference model and its tests |
| `tb/` | self-checking top-level testbench, and the vectors the model generates for it |
| `tests/` | own tests (hit latency, four-state reset, scan shift); test inputs in `tests/cases/` |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | flow settings and layout scripts: floorplan, grid, slice plan, scan, clock, checks, hand-off |
| `tools/` | tool-specific scripts and make includes |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off record |
| `doc/` | specification, interface, integration notes, physical design, verification, design review |
