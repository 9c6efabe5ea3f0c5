06 Sign-off of the routed block
===============================

The routed design of the flow with the grid of *Power grid over the cell rows*, the spine of *Clock trunk* and the layer shares of *Global route overflow beside the column* was given to the sign-off tool's timing and layout groups (``--only slack,electrical,clocks,sdc,constrained,exceptions,placement,macros,grid,routing,antenna``). All eleven passed, so no engineering change was made on the routed database. A separate run of the kit's DRC deck (``--only drc``, main and extra rules, 1,966 s) passed too, with the SRAMs as black boxes and density not checked.

::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    hold/func/fast_1p32V_m40C 0.045602 ns, u_cache_ctrl.beat_data[61] to u_tile_ram.u_bank3.u_macro/A_DIN[29]
    setup/func/slow_1p08V_125C 0.38635 ns, u_resampler.weight_even_column[2] to u_resampler.horizontal_even[41]

================================ ============== ============== ==============
figure                           slow           typical        fast
================================ ============== ============== ==============
setup WNS, functional            0.386 ns       1.570 ns       2.113 ns
hold WNS, functional             0.207 ns       0.119 ns       0.046 ns
setup WNS, shift                 1.292 ns
TNS                              0              0              0
clock arrival at the registers   2.082 ns       1.299 ns       0.879 ns
================================ ============== ============== ==============

The project's own checks on the same design:

::

    VDD drop 9.55 mV 0.796 % of 1.20 V over 210216 pins, limit 3.0 % pass
    VSS drop 9.63 mV 0.803 % of 1.20 V over 210212 pins, limit 3.0 % pass
    stall path: 1131 nets, no delay cells
    slice check: 492 registers, rows off: largest 2.0, mean 0.35; sideways: largest 20.6 um, mean 3.9 um; limit 2 rows
    clock check: clk insertion 1.755 to 2.293 ns, skew 0.538 ns (limits 2.7 and 0.6)
    clock check: bank 3 B_CLK 1.971 ns, 30 capture registers 2.098 to 2.133 ns, widest gap 0.162 ns (limit 0.2)
    utilization check: placed 34174 cells 508571 um2 + macros 385067 um2, 55.09 %, +2.09 points over the plan (limit +5)

Each of these checks was run once on a perturbed copy (``routed-checks-fail``) and failed: a slice register three rows off, the clock spine's capacitance multiplied by 8,000 (insertion 6.801 ns), an outline of 6:5, a delay cell on bank 0's ``B_MEN`` and two of every three rail stacks west of the column removed (VDD 5.53%, VSS 6.30%).

With the stage stamps in place, touching the grid and repair scripts reran nothing, and a blank line added to the repair script reran the tree stage alone, whose database came out byte for byte the same, so global and detailed routing were skipped.

============================ =========================== ==========================
figure                       value                       limit
============================ =========================== ==========================
global route overflow        0
router violations            0                           0
DRC deck markers             0                           0
antenna violations           0                           0
static drop, VDD and VSS     0.80% and 0.80%             3%
``clk`` insertion, skew      2.293 ns, 0.538 ns          2.7 ns, 0.6 ns
utilization, routed          56.0%
die                          1,583.64 x 1,062.18 um
============================ =========================== ==========================

Unchecked here: the LVS deck, the deck's density rules, the sign-off tool's ``power`` and ``ir`` groups (the drop above uses the default activity at the typical corner), equivalence of the routed netlist, and the hand-off views in a parent design. The clock check reads the hand-off SPEF, the flow rules' nominal model scaled 11% up, as the sign-off tool takes the slow corner. Fast-corner hold into the SRAMs' ``A_DIN`` is met by 46 ps only.
