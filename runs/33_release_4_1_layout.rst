33 Release 4.1 change on the 4.0 layout, whole run
==================================================

The routed 4.0 layout of run 31, rebuilt stage for stage from its committed files (every layout stage reported its inputs unchanged), took the metal-only change of release 4.1 with ``make gate-layout``: every clock gate's ``SCE`` moved from the ``test_mode`` tree to the ``scan_en`` tree. The change was routed four times before the layout kept here, each try on the same 4.0 database and each about a minute. The kept layout was built from the files of commit ``925d36b``. The 4.1 own checks ran on it, and ``make signoff-run-gate SIGNOFF_FLAGS=--record`` then ran the whole 4.1 sign-off in 28 minutes. The 4.0 configuration, which gained the capture mode, then ran its whole sign-off as ``make signoff-run SIGNOFF_FLAGS=--record`` on the 4.0 layout.

The change
----------

The change script's log on the kept layout::

    metal: 58 clock gates, test_mode tree of 28 nets, scan_en tree of 587 nets
    metal: test_mode keeps u_cfg_rst_sync.u_bypass/S, u_rst_sync.u_bypass/S
    metal: point rebuffer4268/A on net1101, 7 SCE pins below, inversions 2
    metal: point fanout1103/A on net1101, 23 SCE pins below, inversions 0
    metal: u_cfg_regs.u_cg_out_size.u_cell/SCE joins scan_en_tree_1_246 (8 of 8 sinks after), 17.9 um from its wire
    metal: u_cfg_regs._0113_ loses 21 wire items, on Metal1, Metal2, Metal3, Metal4
    metal: the change takes the layers up to Metal4; 3 dead pieces stay as stubs
    metal: 0 buffers of the test_mode tree left without a load
    metal: 12 nets change pins, 3 of them pruned, 1060 neighbours held as special wiring, 1982 free to move up to Metal4
    metal: 0 antenna violations after routing

Eleven points reach the 58 ``SCE`` pins, each with an even number of inversions, and each joined a ``scan_en`` net with room within 17.9 um, so no spare was taken. The points and joins were the same in every try below, save the joins of the last two.

=============================================== ============================== ==========================================
try                                             masks that changed (DEF)       outcome
=============================================== ============================== ==========================================
1, losing nets routed again up to Metal5        Metal1 to Metal5, Via1 to Via4 13 nets; their Metal5 runs routed again
2, those wires pruned, top from what goes       Metal1 to Metal5, Via1 to Via4 the Metal5 piece of ``u_cfg_regs._0113_``
                                                                               to ``u_cg_out_size`` removed
3, nothing above Metal4 removed, stubs kept     Metal1 to Metal5, Via1 to Via4 a new Via4 onto the Metal5 run of
                                                                               ``scan_en_tree_1_480``
4, joins pass over nets with wire above Metal4  Metal1 to Metal4, Via1 to Via3 sign-off's routing check: one
                                                                               ``Min_Area/Metal3`` marker on net1102 at
                                                                               (556.80, 617.82), a via stack left bare
5, a bare via keeps the dead segment under it   Metal1 to Metal4, Via1 to Via3 kept: 12 nets, routing clean
=============================================== ============================== ==========================================

The layout
----------

``make gate-layers`` compares the 4.0 and 4.1 DEFs, and ``make gate-masks`` the two GDS files flattened, layer by layer::

    route diff: 12 nets differ
    route diff: mask Metal1: 44 shapes differ
    route diff: mask Metal4: 13 shapes differ
    gds diff: Metal2 (10/0) differs over 9.747 um2
    gds diff: Via2 (29/0) differs over 0.866 um2
    gds diff: Metal3 (30/0) differs over 26.590 um2
    gds diff: Via3 (49/0) differs over 0.180 um2
    gds diff: Metal4 (50/0) differs over 4.125 um2
    gds diff: 5 layers differ: Metal2, Via2, Metal3, Via3, Metal4
    gds diff: PASS

The DEF items on Metal1 and Via1 change net but not shape, since each new branch reaches its pin through a via where the old one stood. ``make gate-masks-fail`` failed, as it must, with a list short of Metal4. The picture ``doc/layout_4_1_change.png`` shows the twelve nets' wires alone.

======================================= ===================== =====================
figure                                  4.1 (this run)        4.0 (run 31)
======================================= ===================== =====================
cells added, removed, moved, resized    0, 0, 0, 0            n/a
nets rerouted (goal at most 24)         12                    n/a
masks changed                           5                     all
setup, functional, slow                 +0.397 ns             +0.397 ns
hold, fast                              +0.111 ns             +0.111 ns
setup, shift and capture, slow          +0.773 ns             +0.773 ns
hold, capture, fast                     +0.111 ns             +0.111 ns
latest ``SCE`` arrival, slow            5.984 ns (scan_en)    untimed (test_mode)
worst ``SCE`` hold at a gate, fast      +0.503 ns             +0.445 ns
power, energy on the workload           28.43 mW, 6,466.1 nJ  28.43 mW, 6,466.1 nJ
drop, ``VDD`` and ``VSS``               0.040%, 0.037%        0.040%, 0.037%
DRC markers (862 rules), LVS            0, clean              0, clean
======================================= ===================== =====================

The 4.0 column's capture rows come from a ``--only`` run of the 4.0 configuration's timing checks on the 4.0 layout of run 31, and its other rows from run 31. ``make gate-sce-paths`` gives the ``SCE`` rows on each layout's hand-off parasitics; over every endpoint of ``scan_en`` the worst setup slack is 26.076 ns and the worst hold +0.216 ns on both.

Checks
------

Every 4.1 own check passed. The routed 4.1 netlist was proved equal to the 4.1 RTL at ``test_mode`` 0 and at ``test_mode`` 1 with ``scan_en`` 0, and the synthesized 4.1 RTL equal to the 4.0 RTL at ``test_mode`` 0. At ``test_mode`` 1 the two RTLs ended in a proved difference whose 16 named points are all gate latches of ``u_cfg_regs``, on the list of the 58 gate latches and 3,264 registers behind them (``tools/logs/run33_equivalence.txt``). The scan shift passed through the eight chains at the 4.0 lengths (747 shift cycles), the four-state reset run of the 4.1 copy saw no unknown sample, and the pin, view, slice, clock, stall and spare checks passed with the spare check's bad copies failing. The capture simulation passed on 4.1 (403 loads, 1,405,308 bits compared, 11,640 masked) and failed as it must on 4.0 (430,032 wrong bits, all behind closed gates) and on the 4.1 copy with every ``GATE`` tied low. The fault simulation gave 86.23% on 4.0 and 85.54% on 4.1 over 236,584 faults with 16,384 random patterns, and its small cases passed.

The 4.1 sign-off gave::

    PASS  frozen       13 of 13 items passed, 132 s
    PASS  drc          3 of 3 items passed, 1651 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS khanka_dve_gate_test_enable: 31 passed; not applicable: levels, faults, record

with coverage 100% of lines and branches on the 4.1 copy and mutants 28 of 30 and 17 of 20, the survivors of 4.0 (20, 21, 94, 103 and 107). Its ``rtl`` check notes, as for 4.0, that 651 of 11,248 compare points rest on random cycles. The 4.0 configuration, with the capture mode and its reset crossing entry, then gave::

    PASS  crossings    10 of 10 items passed, 113 s
    PASS  slack        57 of 57 items passed, 408 s
    PASS  drc          3 of 3 items passed, 1817 s
    SIGNOFF PASS khanka_dve: 30 passed; not applicable: frozen, levels, faults, record

Its record now counts the capture mode's paths: 32,375 timed endpoints and 26 exceptions, against 21,584 and 18 in run 31, with every other figure as in run 31.
