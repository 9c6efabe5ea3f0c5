39 Release 5.0 with the read copy, layout and whole run
=======================================================

Cause
-----

Two defects of the 5.0 RTL. First, the capture registers of the tile memory loaded ``A_DOUT`` only on edges with the global enable at 1, so a word read in the cycle before a miss waited in the macro's output through the fill's 16 plain writes into each bank. The macro's datasheet gives ``A_DOUT`` no value after a plain write, and only the kit's model keeps the last word read there. On a model of the macro that follows the datasheet and shows the written word after a plain write (``tests/cases/sram_plain_write.v``), ten of the eleven runs of ``make bench-plain-write`` failed on the RTL of run 36, the workload at pixel 6 and the 16 x 4 case of ``tests/cases/plainwrite.hex`` at pixel 4 (0d680580, expected 220c4ad4); only ``test=hit`` passed. Second, the assertions of the cache controller, the SRAM wrapper, the output FIFO and the register port stayed live in scan shift, where every gate is open; the five runs of ``make shift-entry`` stopped at the second shift edge on the cache controller's assertion.

Fix
---

Each bank now has a held register and a kit select (``sg13g2_mux2_1``) per pixel bit. On the first edge that the pipeline stands after a read, the held registers copy ``A_DOUT``, and the capture registers take the copy when it moves again; otherwise they take ``A_DOUT`` as before. Every assertion of the RTL is off while ``test_mode`` or ``scan_en`` is 1. The pixels and cycles at the ports are those of 4.1 wherever ``A_DOUT`` keeps its word, and the twelve bench runs give 0.4919 pixels per cycle in 33,310 cycles, as in run 36.

The layout is that of run 36, built again from the new netlist with the settings of ``flow/config.mk``. The netlist is larger, so the 2:1 die derived at 53% grew from 1,595.16 x 797.58 um to 1,610.04 x 805.14 um, and the clock pin moved from x = 986.40 to 1,001.28 um with the sinks' centroid::

    outline: cells 460386 um2 with scan, macros 197954 um2, core 1587.36 x 782.46 um (1242046 um2), derived, utilization 53.00%
    pins: clock sinks' centroid at x = 787.30 um over 3701 sinks, clock pin at 1001.28 um

Three layouts were judged, each through the whole flow and sign-off's slack, electrical, clock and power checks:

======================================= ============= ============ ============ ==============================
layout                                  read path     setup, hold  power        left because
======================================= ============= ============ ============ ==============================
held registers and selects free, one    +0.113 ns     +0.113,      not judged   the channels' soft blockages
held gate                                             +0.102 ns                 pushed the held registers and
                                                                                selects 130 to 150 um off
held registers and selects on slice     +0.495 ns     +0.387,      29.102 mW    the clock tree two levels
sites, one held gate                                  +0.117 ns                 deeper, over the goal
the same with a held gate per channel   +0.487 ns     +0.404,      28.546 mW    kept
                                                      +0.075 ns
======================================= ============= ============ ============ ==============================

In the first layout the placer put ``held_bank1`` south of bank 1, outside channel A, at y = 393 to 412 um against its pins at 546 um, and the synthesized select beside it, so each read crossed the macro twice through two pairs of inverters. The slice plan now puts each select a free site east of its capture register and each held register two rows beyond it. With one gate for the 120 held registers of both channels, the tree under the trunk's centre buffer grew from 189 to 268 buffers and its sinks sat two levels deeper (16 against 14), and the clock drew 6.925 mW against 5.925 mW on the run 36 layout rebuilt here. A gate per channel, as for the capture registers, brought the clock to 6.481 mW.

Global routing of the kept layout ended with 2 tracks over capacity on 2 edges and a tightest area of 95%, and detailed routing with no violation. The post-route ECO moved setup from +0.329 to +0.400 ns and hold from +0.070 to +0.076 ns by its own extraction, with 604 cells added, 1,199 nets routed again and 1,341 stall nets held.

Sign-off
--------

The first whole run (``make signoff SIGNOFF_FLAGS=--record`` on the files of commit ``9e299c7``, 32 minutes) passed 29 checks and failed the lock, because the two new tests had been written into the locked testbench::

    FAIL  lock         2 of 3 items passed
            fail files: 1 of 18 locked files are missing or changed: tb/khanka_dve_tb.sv

The tests moved to the wrapper's harness and the simulator's targets, the testbench went back to its locked text, and the whole run was made again on the same layout, on the files of commit ``d4b5c9f`` from 00:15 to 00:49 (33.7 minutes), every layout stage up to date. Every own check and the view check passed, the routed netlist was proved equal to the RTL at ``test_mode`` 0 and 1, and sign-off gave::

    PASS  rebuilt      4 of 4 items passed
    PASS  lock         3 of 3 items passed
    PASS  slack        57 of 57 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS khanka_dve: 30 passed; not applicable: frozen, levels, faults, record

Its figures are those of the first whole run, check for check:

================================ ================ ==============
figure, sign-off                 run 39           run 36
================================ ================ ==============
die                              1,610.04 x       1,595.16 x
                                 805.14 um        797.58 um
die area                         1,296,308 um2    1,272,268 um2
setup, functional, slow          +0.404 ns        +0.340 ns
hold, fast                       +0.075 ns        +0.113 ns
shift and capture setup, slow    +1.304 ns        +0.981 ns
power, workload                  28.546 mW        27.928 mW
clock group of the power         6.481 mW         5.925 mW
energy, workload                 6,493 nJ         6,352 nJ
static drop, worst rail          0.060%           0.051%
DRC                              0 markers        0 markers
LVS                              clean            clean
coverage, lines and branches     100%, 98.3%      100%, 100%
mutants, all and control         28 of 30,        28 of 30,
                                 16 of 20         17 of 20
================================ ================ ==============

The goals all passed: die 1,296,308 um2 against 1,300,000, 28.546 mW against 28.70, 6,493 nJ against 6,528, and the workload's length and cycles. The drop is judged against the block's share of 0.10% and is fed at the 1,722 crossings of the chip's straps over the new die. The branches that the bench leaves out are the assertions' test-mode guards. The new control survivor is ``u_tile_ram.moved`` stuck at 1, which the kit's model cannot show, since it keeps the word read across a plain write.

Own checks
----------

Every own check passed on the kept layout: the hit latency (6 cycles), the four-state reset run, the four-state field per bank, the read checker, the almost-full mutants at their new line, the plain-write runs, the scan-entry runs, the wrapper's directed run with its pin check and its 31 mutants, the scan shift through the eight chains (764 shift cycles; 507, 508, 508, 507, 508, 508, 508 and 83 flops), the slice check (732 of 732 on their sites), the clock check (insertion 1.824 to 2.245 ns, skew 0.421 ns, widest ``A_CLK`` gap 0.104 ns), the stall check (1,341 nets, no delay cell), the utilization check (52.94% and 56.84%, die 1.9997:1) and its failing cases, the spare check (132 clusters, every logic cell within 149.0 um of every spare kind) and its bad copies, the pin check against the 4.1 LEF, the feed points, the SRAM paths (read +0.487 ns, stall to ``A_MEN`` +1.062 ns setup and +0.217 ns hold), the ``scan_en`` bound (60 gates, latest ``SCE`` 5.192 ns) and its failing case, the capture simulation (403 loads, 0 of 1,447,711 bits wrong) and its failing cases (438,168 bits wrong with ``SCE`` on ``test_mode``, 114,584 with every ``GATE`` low; 58 of 58 gates fail in their enable-1 load, the two held gates having none), the fault simulation (84.93% of 241,594 faults) and the view check. The routed netlist was proved equal to the RTL at ``test_mode`` 0 and 1.
