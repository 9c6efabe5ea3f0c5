18 Metal-only change on the release 1.2 layout
==============================================

Release 1.3 makes a start event in the swap cycle set ``OVERRUN`` and reads ``ID`` as 0x4B44_5603, in the metal masks of the routed 1.2 layout alone. The equivalence run of the 1.2 routed netlist against the 1.3 RTL (``make metal-cones``) ended with a proved difference at ``cfg_rdata[0]``, with ``OVERRUN`` as the differing register, as ``eco/overrun_swap/changed_points.txt`` allows. ``eco/overrun_swap/change.tcl`` adds the swap-cycle event as a second set term with three spares of one G cluster, and sends read data bit 0 back to the 1.0 read data.

The first layout routed every changed net again in full on Metal2 to Metal4. Without more, the detailed router moved six neighbouring nets, one of them onto Metal5 (``u_resampler._0117_``). With every neighbour whose wire or guides reach above Metal4 held as special wiring, it moved one, and the change altered Metal1 to Metal4 and Via1 to Via3 on 13 nets. Its 320 um swap wire ran beside ``clknet_6_2_0_clk_trunk_centre`` and put 5.2 fF on it, which made that branch 11 ps late and the worst path, launched there, 11 ps shorter of slack (0.362 to 0.351 ns on the ECO's own extraction). The design review of the change (rows S17 to S21) then found that Metal4 was not forced and that the reach of 330 um rested on a path that takes no spare.

The layout judged here keeps the wire of every net that only gains a pin and routes a branch to it; only the cluster's tie nets and the three new nets are routed in full, on Metal2 and Metal3. Spares are taken within 165 um of the nearest shape of each net they join. Clusters c014 and c062 were passed over, because held wire covers a pin of one of their spares::

    metal: spare_c014_03 passed over, spare_c013_hi covers a pin
    metal: cluster c064, spares spare_c064_00, spare_c064_03, spare_c064_05, nand3 130.6 um from OVERRUN, each spare within 139.3 um of what it joins
    metal: u_cfg_regs.eco_overrun_overrun_next/Y left open, net eco_overrun_overrun_next removed
    metal: u_cfg_port.eco_overrun_read_data_0/Y left open, net eco_overrun_read_data_0 removed
    metal: 10 nets routed again, 912 neighbours held as special wiring, 882 free to move below Metal3
    metal: 0 antenna violations after routing

``make metal-layers`` compared the routed nets of the 1.2 and 1.3 DEF files: 12 nets differ (no neighbour moved), on five masks::

    route diff: mask Metal1: 42 shapes differ
    route diff: mask Via1: 21 shapes differ
    route diff: mask Metal2: 124 shapes differ
    route diff: mask Via2: 30 shapes differ
    route diff: mask Metal3: 60 shapes differ

The whole sign-off of ``signoff/khanka_dve_overrun_swap.toml`` with ``--record`` ran on the layout built from the files of commit ``9f3655e``, in 46 minutes, 43 of them in the DRC with the kit's extra rules::

    PASS  frozen       15 of 15 items passed, 203 s
    PASS  mutants      2 of 2 items passed, 859 s
            note: survivor 22 (all): .../rtl/resampler.sv:58: u_resampler.read_fy is never reset
    PASS  drc          3 of 3 items passed, 2743 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS khanka_dve_overrun_swap: 31 passed; not applicable: levels, faults, record

``frozen`` found 0 changes in the ports, pins, pin order, outline, placement, base layers and clock tree, and in Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. The goals gave 0 cells added, removed, moved and resized, and 12 nets rerouted (at most 22). The record check wrote the run's figures to ``runs/signoff.csv``.

======================================= ======================= =======================
figure                                  release 1.2 (run 16)    release 1.3
======================================= ======================= =======================
cells added, removed, moved, resized    n/a                     0, 0, 0, 0
nets rerouted                           534                     12 (goal 22)
masks altered                           all                     Metal1, Via1, Metal2, Via2, Metal3
setup, slow corner                      +0.367 ns               +0.367 ns
hold, fast corner                       +0.113 ns               +0.113 ns
shift setup                             +1.308 ns               +1.308 ns
power, typical corner                   44.240 mW               44.240 mW
leakage                                 7.78 uW                 7.78 uW
drop ``VDD``, ``VSS``                   0.0423%, 0.0385%        0.0423%, 0.0385%
clock skew (``clock-check``)            0.526 ns                0.526 ns
DRC markers, LVS                        0, clean                0, clean
coverage                                100%, 99.5%             100%, 99.5%
mutants                                 30 of 30, 20 of 20      29 of 30, 20 of 20
======================================= ======================= =======================

The paths that the change alters, on the extracted layouts (``make metal-paths``), setup at the slow corner and hold at the fast one:

========================================= ===================== =====================
path                                      1.2 setup, hold       1.3 setup, hold
========================================= ===================== =====================
into ``OVERRUN``                          2.954, 0.234 ns       1.842, 0.391 ns
into ``read_data[0]``                     1.984, 0.338 ns       2.169, 0.296 ns
through the start event's complement      5.534, 0.257 ns       5.137, 0.290 ns
through the swap (``net133``)             2.281, 0.770 ns       2.185, 0.797 ns
through the 1.1 set term                  5.601, 0.234 ns       4.950, 0.391 ns
through the 1.1 keep term                 2.954, 0.377 ns       1.842, 0.601 ns
through ``spare_c064_00`` (inverter)      n/a                   5.137, 0.429 ns
through ``spare_c064_03`` (``nand2``)     n/a                   2.968, 0.429 ns
through ``spare_c064_05`` (``nand3``)     n/a                   1.842, 0.391 ns
========================================= ===================== =====================

The keep term into ``OVERRUN`` loses 1.1 ns to the 270 um to and from the ``nand3`` and stays the least setup of the change. Hold from ``read_data[0]`` to itself falls by 42 ps, since the bypassed ``nor2b`` no longer stands in that path (design review, row S19).

The change's own checks (``make metal-checks``) passed on the same layout: the equivalence checker's proof that the routed netlist equals the 1.3 RTL with ``test_mode`` at 0 and at 1 (exit 0); against the 1.2 RTL a proved difference at ``cfg_rdata[0]`` and ``OVERRUN`` only (``equivalence points: PASS``), and a failure on a list without ``OVERRUN``; ``scan: PASS, 8 chains, 742 shift cycles`` at the lengths of 1.1; ``xcheck: 1743 clk and 622 cfg_clk samples, 0 unknown``; ``spare check: PASS`` with the used list, and a failure on each of the two bad copies (a used input back on its tie net, a free input left open); the view check (682 figures per corner, widest 2.1 ps), the slice check (0.00), the clock check (``clk`` insertion 1.813 to 2.339 ns, skew 0.526 ns) and the utilization check (57.73%). The checker's lines are in ``tools/logs/run18_equivalence.txt``.

The 1.3 testbench on the 1.2 RTL (``make metal-bench-released``) failed three runs with exactly the 31 checks of ``eco/overrun_swap/released_misses.txt``: the ``ID`` reads (``after reset: register 000 reads 4b445602, expected 4b445603``, 21 of them across the commit and reset runs), and the swap-cycle events in the commit run (``STATUS swap event race, copying swap, event at 0 from the swap cycle, during the second field: register 001 reads 0000000c, expected 0000001c``, 10 of them: alone, with the clearing write, with a late commit and with an empty window). The five mutants of the new set term (``make metal-bench-mutants``) were each caught by the commit run. Sign-off's own draw of 30 and 20 mutants took none from the new set term, so those five stand for it.

With the three spares of c064 taken, the spare check reports one logic cell beyond 165 um of a free ``nand2_1`` (``u_tile_ram.capture_bank3[7]``, 169.38 um) and four beyond 165 um of a free ``nand3_1`` (the same register at 174.66 um, then ``hold7400``, ``load_slew3110`` and ``clkbuf_leaf_5_u_tile_ram__122_`` at 166.62, 165.48 and 165.12 um); every other kit cell still reaches every logic cell within 155.04 um.

Not run here: nothing of sign-off was left out. The release run's lock check and a clean checkout follow in run 19.
