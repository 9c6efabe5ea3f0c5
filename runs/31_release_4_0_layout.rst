31 Release 4.0 layout, whole run
================================

The 4.0 RTL, each tile bank on the single-port ``RM_IHPSG13_1P_256x32_c2_bm_bist`` behind ``sram_1p_256x32``, went through the whole flow from synthesis once, and ``make signoff SIGNOFF_FLAGS=--record`` then ran on the files of commit ``8e1316e`` from 02:27 to 02:57 (30 minutes, the layout stages rebuilding by content): the hand-off views, every own check, the view check, the four equivalence runs and the whole sign-off. The same layout had come out of the first 4.0 flow an hour before, stage for stage.

Floorplan
---------

The floorplan's first hook found the 3.0 outline too large for the new netlist and derived a new one::

    outline: the released outline 1560.12 x 1047.06 um gives 41.09% against 53.00%
    outline: cells 449211 um2 with scan, macros 197954 um2, core 1351.68 x 903.42 um (1221135 um2), derived, utilization 53.00%
    macro u_tile_ram.u_bank0.u_macro bank 0 at 905.76 795.98 R0
    macro u_tile_ram.u_bank3.u_macro bank 3 at 905.76 11.34 MX
    pins: right 34 in 376.92 to 550.78 um, spacing scaled by 0.883

The first placement stopped at the slice placement: the plan still put the 30 capture registers of a bank in one row under the two-port macro's ``B_DOUT`` pins, 700 um wide, and register 16 of bank 0 fell in a keep-out. The single-port macro's pin edge is 416.64 um, shorter than the 518 um that 30 registers with their free sites need, so ``flow/slice_plan.py`` now puts the even bits in the row next to the pins and the odd bits in the row beyond, and the plan was written again (``make slice-plan``).

============================ ======================== ========================
figure                       4.0 (this run)           3.0 (run 28)
============================ ======================== ========================
die                          1,374.36 x 926.10 um     1,560.12 x 1,047.06 um
die area                     1,272,795 um2            1,633,539 um2
floorplan, placed            52.93%, 56.74%           53.01%, 56.35%
cell area, sign-off          521,170 um2              529,059 um2
wire length                  1,619,130 um             1,698,970 um
spares                       124 clusters, 870, 248   134 clusters, 936, 268
spare reach                  152.5 um                 140.0 um
============================ ======================== ========================

Timing
------

Path classes of ``clk`` within 0.1 ns (``make path-classes``): 172 endpoints in 15 classes after placement, worst -2.628 ns on the resampler's horizontal sum (placed, before repair), and none after the tree, at global route or on the routed SPEF. Global routing left 30 edges over their adjusted capacity, each with free tracks, and no edge short. The ECO moved setup from +0.401 to +0.389 ns and hold from +0.070 to +0.112 ns by its own extraction, with 619 cells added and 1,148 nets routed again, 1,336 stall nets held.

================================ ============== ==============
figure, sign-off                 4.0 (this run) 3.0 (run 28)
================================ ============== ==============
setup, functional, slow          +0.397 ns      +0.486 ns
hold, fast                       +0.111 ns      +0.113 ns
setup, shift, slow               +0.773 ns      +1.011 ns
``clk`` insertion (clock check)  1.640-1.995    1.672-2.127
``clk`` skew (clock check)       0.355 ns       0.455 ns
SRAM clock pin gap (widest)      0.109 ns       0.146 ns
================================ ============== ==============

``make sram-paths`` on the hand-off parasitics::

    read: A_DOUT into the capture registers, slow corner
      max_delay/setup: u_tile_ram.capture_bank0[29]$_DFF_PN0_/D    7.985    7.239    0.746 (MET)
    pins A_MEN, setup at the slow corner and hold at the fast corner
      max_delay/setup: u_tile_ram.u_bank1.u_macro/A_MEN    7.810    6.827    0.983 (MET)
      min_delay/hold: u_tile_ram.u_bank2.u_macro/A_MEN    0.961    1.140    0.179 (MET)
    pins A_DIN*, ...
      min_delay/hold: u_tile_ram.u_bank0.u_macro/A_DIN[6]    1.100    1.247    0.147 (MET)
    scan_en against its layout bound
      max_delay/setup: u_out_buf.entry[7][26]$_DFF_PN0_/SCE    31.080    4.085   26.995 (MET)

Power and drop
--------------

Sign-off's power on the workload is 28.43 mW (28.48 mW in 3.0, run 30), 6,466.1 nJ over 227,444.717 ns, against goals of 28.48 mW and 6,478 nJ. By kind, against the 3.0 rebuild of run 30: flip-flops 13.705 mW (13.599), clock buffers and inverters 6.030 (6.188), SRAMs 0.965 (0.916), other logic 7.546 (7.593), clock gates 0.185 (0.187). The SRAM line rises by 0.049 mW only because the power run prices each enable pin's duty apart (review row S53); counted edge by edge from the enables, the macros spend 220.05 nJ against 220.19 nJ. The static drop, fed at the 1,704 new feed points, is 0.040% on ``VDD`` and 0.037% on ``VSS`` (0.043% and 0.032% in 3.0).

Checks
------

Every own check passed: hit latency 6 cycles, the four-state reset run with no unknown sample, the four-state field per bank, the read checker over the twelve runs and the directed runs ``reads_top_bit`` and ``single_port_top``, the almost-full and wrapper mutants (3 and 27 caught), the wrapper's four cases, the scan shift through the eight chains (747 shift cycles), the slice check (every register on its site), the clock, utilization and spare checks with the spare check's bad copies, the pin check against the 3.0 LEF with its bad copies, the feed-point check and the view check. The routed netlist was proved equal to the RTL at ``test_mode`` 0 and 1, the 4.0 RTL equal to the 3.0 RTL outside the boxed wrappers, and the broken copy was told apart at ``u_out_buf.almost_full`` and ``px_data`` (``tools/logs/run31_equivalence.txt``).

The sign-off run gave::

    PASS  drc          3 of 3 items passed, 1457 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS khanka_dve: 30 passed; not applicable: frozen, levels, faults, record

with 0 DRC markers of 862 rules, LVS clean over 155,260 instances, coverage 100% of lines and branches, and mutants 28 of 30 and 17 of 20 (survivors 20, 21, 94, 103 and 107, those of 3.0). Its ``rtl`` check, which compares the RTL with the synthesized netlist, notes that 651 of its 11,248 compare points rest on 20,000 random cycles rather than a proof (653 of 11,864 in 3.0); the own equivalence runs above are whole proofs. The die-area goal of 1,300,000 um2 was met by the first layout, so no other outline was tried.
