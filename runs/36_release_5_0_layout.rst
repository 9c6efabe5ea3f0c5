36 Release 5.0 layout, whole run
================================

The 5.0 layout is the layout of run 35's try J, built in ``build/`` with the settings of ``flow/config.mk``: the pairs side by side by the east edge, flush with the north edge, 130 um channels under soft blockages, a 160 um middle region, the keyer's pins beside channel A and the clock pin and trunk at the clock sinks' centroid. It went through the whole flow from synthesis to GDS and the hand-off views, and ``make signoff SIGNOFF_FLAGS=--record`` then ran on the files of commit ``56ffb12`` from 12:02 to 12:35 (33.3 minutes), every layout stage up to date: every own check, the view check, the four equivalence targets and the whole sign-off. The layout came out of the flow the same stage for stage as try J, and try G's layout before it had come out the same from its own build folder as from ``build/``.

Floorplan and layout
--------------------

::

    outline: the released outline 1374.36 x 926.10 um (1.484:1) gives 52.95% against 53.00%
    outline: cells 448594 um2 with scan, macros 197954 um2, core 1572.48 x 774.90 um (1218515 um2), derived, utilization 53.06%
    macro u_tile_ram.u_bank0.u_macro bank 0 at 1126.56 667.46 R0
    macro u_tile_ram.u_bank2.u_macro bank 2 at 549.60 667.46 R0
    pins: clock sinks' centroid at x = 769.30 um over 3578 sinks, clock pin at 986.40 um
    pins: right 34 in 558.36 to 647.46 um, spacing scaled by 0.512

============================ ======================== ========================
figure                       5.0 (this run)           4.1 (run 33)
============================ ======================== ========================
die                          1,595.16 x 797.58 um     1,374.36 x 926.10 um
die area                     1,272,268 um2            1,272,795 um2
floorplan, placed            53.01%, 57.05%           52.93%, 56.74%
cell area, sign-off          522,141 um2              521,170 um2
wire length, sign-off        1,612,606 um             1,619,128 um
cells at synthesis           26,847                   27,041
spares                       142 clusters, 990, 284   124 clusters, 870, 248
spare reach                  134.7 um                 152.5 um
============================ ======================== ========================

Global routing ended with 2 tracks over capacity on 2 edges, none short of tracks, and a tightest area of 100%; detailed routing ended with no violation. The post-route ECO moved setup from +0.272 to +0.336 ns and hold from +0.083 to +0.127 ns by its own extraction, with 591 cells added, 1,189 nets routed again and 1,327 stall nets held.

Sign-off
--------

::

    PASS  rebuilt      4 of 4 items passed
    PASS  slack        57 of 57 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS khanka_dve: 30 passed; not applicable: frozen, levels, faults, record

================================ ============== ==============
figure, sign-off                 5.0 (this run) 4.1 (run 33)
================================ ============== ==============
setup, functional, slow          +0.340 ns      +0.397 ns
hold, fast                       +0.113 ns      +0.111 ns
shift and capture setup, slow    +0.981 ns      +0.773 ns
capture hold, fast               +0.113 ns      +0.111 ns
power, workload                  27.928 mW      28.430 mW
energy, workload                 6,352 nJ       6,466 nJ
workload, cycles                 227,444.7 ns,  227,444.7 ns,
                                 33,310         33,310
static drop, VDD and VSS         0.051%, 0.050% 0.040%, 0.037%
DRC                              0 of 862 rules 0 of 862 rules
LVS                              clean          clean
coverage, lines and branches     100%, 100%     100%, 100%
mutants, all and control         28 of 30,      28 of 30,
                                 17 of 20       17 of 20
================================ ============== ==============

The goals of 5.0 all passed: die 1,272,268 um2 against 1,300,000, 27.928 mW against 28.70, 6,352 nJ against 6,528, and the workload's length and cycles. The drop is fed at the 1,702 crossings of the chip's straps over the 5.0 die. The record wrote 16 figures to ``runs/signoff.csv``, which the release run compares.

Own checks
----------

Every own check passed: the hit latency (6 cycles), the four-state reset run (1,724 ``clk`` and 580 ``cfg_clk`` samples, none unknown), the four-state field per bank, the read checker, the almost-full mutants, the wrapper's directed run and its 27 mutants, the scan shift through the eight routed chains (747 shift cycles), the slice check (492 of 492 on their sites), the clock check (insertion 1.620 to 1.947 ns, skew 0.327 ns, widest ``A_CLK`` gap 0.074 ns), the stall check (1,327 nets, no delay cell), the utilization check (53.01% and 57.05%, die 2.0000:1) and its failing cases (the die of a 2:1 core at 1.9645:1, ``DIE_ASPECT`` 1.2), the spare check and its bad copies, the pin check against the 4.1 LEF and its bad copies, the feed points, the SRAM paths (stall to ``A_MEN`` +0.638 ns setup and +0.236 ns hold), the ``scan_en`` bound (latest ``SCE`` 5.506 ns) and its failing case, the capture simulation (403 loads, 0 of 1,405,308 bits wrong) and its failing cases (430,126 bits wrong behind closed gates with ``SCE`` on ``test_mode``, 105,286 behind open gates with every ``GATE`` low), the fault simulation (84.83% of 237,138 faults) and the view check. The routed netlist was proved equal to the 5.0 RTL at ``test_mode`` 0 and 1, the 5.0 RTL equal to the 4.1 sources of commit ``5f9f038`` at both, and the 4.0 sources were told apart at ``test_mode`` 1 at 1 output and 16 registers, all on the gates' list.
