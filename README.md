# Khanka-DVE

Khanka-DVE is the kaleidoscope fold-and-resample engine of a broadcast DVE channel, hardened as one flat block, `khanka_dve`, in IHP SG13G2 at 140 MHz. It walks the output window in raster order, maps each pixel to a source position by an incremental affine transform, folds it through up to eight conditional mirror reflections on two pipelined fold stages, reads the 2x2 footprint from a 16-tile cache in four 256x32 two-port SRAMs, filters it bilinearly and hands 10-bit YCbCr 4:4:4 pixels to the keyer. The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and `doc/integration.rst` says what the chip must provide.

![placed layout](doc/layout.png)

## Status

The block is **not signed off**. Figures below come from commit `FIGURES_COMMIT`; the runs that made them are in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| core clock at slow corner | 7.1428 ns | TBD | |

## Build and test

The test command, which CI runs, is

    make test

It runs the model's tests, the sign-off command on the lock, the design description, the testbench and its mutants, the flow through global placement, the equivalence proof of the placed netlist against the RTL, the early sign-off run on the placed DEF and the floorplan check. `make signoff` rebuilds everything from a clean checkout to GDS and runs the whole sign-off and the project's own checks; `make handoff` writes the views for chip integration.

The project needs the installed `signoff` command (the project's sign-off: only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Yosys, OpenROAD and KLayout, and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which holds everything tool-specific. `build/` may be a link to a folder elsewhere; every result is rebuilt from committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `rtl/files.f` in compile order |
| `model/` | bit-exact reference model and its tests |
| `tb/` | self-checking top-level testbench and the vectors the model generates for it |
| `tests/` | own tests: hit latency, four-state reset, scan shift; inputs in `tests/cases/` |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | flow settings and layout scripts: floorplan, grid, slice plan, scan, clock, checks |
| `tools/` | tool-specific scripts and make includes |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review |
