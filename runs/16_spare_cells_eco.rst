16 Spare cells on the release 1.1 layout
========================================

Release 1.2 adds spare cells to the routed 1.1 layout, so that later logic changes can be made in the metal masks alone. ``eco/spare_cells/plan.py`` derived 138 cluster points from the 1.1 DEF (``make spare-plan`` rebuilds the plan and compares it with the committed one), and ``eco/spare_cells/layout.tcl`` placed the plan into the 1.1 ``6_final.odb`` in about half a minute::

    spares: 138 clusters, 966 spares, 276 tie cells planned
    spares: 163469 of 171701 fill cells usable
    spares: 1242 cells added, 4884 fill cells taken out

The detailed router ended with 0 violations, and the antenna check found 0 net violations. The router's lines are in ``tools/logs/run16_route.txt``.

The first plan had a pitch of 150 um and a cluster radius of 15 um, and the script stopped at the flip-flop of cluster c024 (``no free span for spare_c024_00 within the radius``): near the fold stages the nearest run of fill 16.8 um wide lay 30.9 um from the point. Measured over every point, 18 of 110 clusters had no such run within 25 um and 2 none within 40 um. The radius became 40 um and the pitch 125 um, so that the reach stays at 165 um, and ``plan.py`` now fits each cluster into the fill runs as the script will; two points moved by up to 30 um to fit.

The plan was then reviewed (design review, rows S11 to S16). The goals still held the first plan's counts, the linear delay estimate behind the reach was optimistic, the slack table counted only the paths into each register, the tie levels left no way to use an ``o21ai_1`` as a NAND without a ninth load on a tie, and the procedure for a spare flip-flop named no clock gate. The inputs are now tied at their non-controlling levels, the goals are 1,242 cells and at most 552 nets, and ``make spare-reach`` times every gate kind of spare at four distances in front of a register of each of six units on the 1.2 layout (288 what-ifs, all within 0.11 ns + 6.5 ps/um), then counts the registers whose D and Q slack covers the delay from their actual nearest spares. A what-if file with one case raised above the envelope makes it stop (``spare reach: 1 what-ifs above the envelope``). The layout was built again with the new tie levels.

The whole sign-off of ``signoff/khanka_dve_spare_cells.toml`` with ``--record`` ran on the layout from the files of commit ``55691c7``, in 31 minutes::

    PASS  frozen       7 of 7 items passed, 123 s
            note: clock_tree: frozen.except allows 69 changes
    PASS  mutants      2 of 2 items passed, 500 s
    PASS  ir           2 of 2 items passed, 620 s
    PASS  drc          3 of 3 items passed, 1847 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS khanka_dve_spare_cells: 31 passed; not applicable: levels, faults, record

An earlier whole run without ``except`` failed ``frozen`` on exactly the 69 spare flip-flops (``fail clock_tree: 69 changes: spare_c000_00 (added) ...``): sign-off counts every added flip-flop as a clock-tree change, although their clock inputs are on a tie net. They stand under ``except`` with that reason. The fill that the spares replaced is not counted as removed.

======================================= ======================= =======================
figure                                  release 1.1             release 1.2
======================================= ======================= =======================
cells added, removed, moved             n/a                     1,242, 0, 0 (goals 1,242, 0, 0)
nets rerouted                           n/a                     534 (goal 552)
setup, slow corner                      +0.373 ns               +0.367 ns
hold, fast corner                       +0.113 ns               +0.113 ns
shift setup                             +1.308 ns               +1.308 ns
power, typical corner                   44.233 mW               44.240 mW
leakage                                 7.55 uW                 7.78 uW
drop ``VDD``, ``VSS``                   0.0424%, 0.0385%        0.0423%, 0.0385%
placed utilization                      56.73%                  57.73%
DRC markers, LVS                        0, clean                0, clean
coverage                                100%, 99.5%             100%, 99.5%
mutants                                 29 of 30, 20 of 20      30 of 30, 20 of 20
======================================= ======================= =======================

The 1.1 power, drop and slack are from ``signoff run signoff/khanka_dve_field_overrun.toml --only power,ir,slack`` on the 1.1 layout in the same session, and its other figures from run 14. The spares add 0.23 uW of leakage, which matches the 0.22 uW of the Liberty tables, and the clock power rose by 3.7 uW. The spares load no net of 1.1, but the detailed router moved the wires of 258 neighbouring nets out of the way of the 276 tie nets (found by comparing the routed nets of both DEF files), 7 of them clock leaf nets and 22 scan-enable nets. Two of them lie on the worst path, ``weight_even_column[2]`` to ``horizontal_even[27]`` in the resampler, which is the same as in 1.1. Their loads rose by 0.40 and 0.33 fF, and the path arrives 8.1 ps later::

    1.1:  2   12.6153    0.1617    0.2203    7.7668 v u_resampler._2678_/Y (sg13g2_a21oi_1)
    1.2:  2   13.0171    0.1652    0.2237    7.7704 v u_resampler._2678_/Y (sg13g2_a21oi_1)

``read_fy`` of the resampler, the mutant that no port can see, was caught in this run, as it is in some runs and not in others.

The project's own checks ran on the 1.2 layout (``make spare-checks``). The equivalence checker proved the 1.2 routed netlist equal to the patched RTL of 1.1 with ``scan_en`` at 0 and ``test_mode`` at 0 and at 1 (exit 0 in both). The checker's lines are in ``tools/logs/run16_equivalence.txt``. The other checks printed::

    spare check: sg13g2_sdfrbpq_1: 69 spares, largest distance 155.04 um at u_fold_unit.gen_stage[0].u_stage._15111_ (reach 165.0 um)
    spare check: 138 clusters; 966 of 966 spares and 276 of 276 ties found; 35772 logic cells
    spare check: PASS
    spare check: FAIL sg13g2_xor2_1: 6 logic cells beyond 165.0 um of every spare of this kind, farthest hold6428 at 196.32 um
    scan: PASS, 8 chains, 742 shift cycles                                   the chain lengths of 1.1
    xcheck: 1743 clk and 622 cfg_clk samples, 0 unknown                      patched RTL of 1.1
    view check: slow PASS, view check: fast PASS, view check: lef PASS
    slice check: ... across largest 0.00 ... up largest 0.00
    clock check: clk insertion 1.813 to 2.339 ns, skew 0.526 ns (limits 2.7 and 0.6)
    utilization check: placed 38079 cells 551376 um2 + macros 385067 um2, 57.73 %, +4.73 points over the plan (limit +5)

The line with ``FAIL`` is one of the five bad copies of ``make spare-check-fail`` (a missing spare, one moved 60 um, an input off its tie net, an output on a signal net, and an ``xor2_1`` taken out of the cluster nearest the north-east corner of the logic), each of which failed on its own fault alone.

The registers served at their actual distance to the nearest spares (``make spare-reach``)::

    spare reach: 288 what-ifs within the envelope
    spare reach: u_cfg_regs     1037 registers,  1031 served; nearest gate of every kind within  143.4 um (median  98.3 um), worst slack  0.608 ns
    spare reach: u_cache_ctrl    300 registers,   295 served; nearest gate of every kind within  123.0 um (median  81.2 um), worst slack  0.327 ns
    spare reach: u_fold_unit    1181 registers,   844 served; nearest gate of every kind within  143.6 um (median 113.3 um), worst slack  0.401 ns

Not checked: the what-ifs use placement estimates, not extracted parasitics, and time setup alone, so neither hold after a change nor the shift timing of a longer chain is known. No metal-only change has been made on this layout, so ``[frozen]`` with ``base_layers`` has not been run on one.
