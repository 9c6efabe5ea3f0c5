14 Field-overrun ECO on the release 1.0 layout
==============================================

Release 1.1 adds ``STATUS`` bit 4 ``OVERRUN`` and the ``ID`` 0x4B44_5602. The change came after release 1.0 was handed over, so it is an ECO on the 1.0 routed database, which ``make`` builds from the unchanged RTL and scripts. The RTL, model and testbench changes are patches in ``eco/field_overrun``. ``make eco`` applies them to a copy under ``build/eco/field_overrun/src``, synthesizes the copy with the released script (30,534 cells, 29,448 without buffers and ties) and runs ``eco/field_overrun/layout.tcl`` on ``6_final.odb`` of 1.0 with its hand-off parasitics at both corners.

The script names what it adds: the ``OVERRUN`` flip-flop on the clock leaf, reset net and scan enable of ``START_PENDING``, three gates for its set and clear, ten for the address decode of ``ID``, ``STATUS`` and ``CONTROL`` and the access strobe, two buffers for address bits 0 and 1 (which already drove six of their eight allowed loads), and three gates in front of the D pins of ``read_data`` bits 0, 1 and 4. A first attempt without the buffers left ``held_addr[0]`` and ``held_addr[1]`` at nine loads, which repair could not mend with the old nets held. A first placement by the detailed placer moved the flip-flop 232 um, since no free site lay within its reach; the script now takes the nearest run of fill cells wide enough for each cell, and every new cell landed beside its register::

    eco: OVERRUN goes between u_cfg_regs.start_pending$_DFFE_PN0P_ and u_addr_gen.row_left_q\[4\]$_DFFE_PN0P_ in the scan chain
    eco: u_cfg_regs.overrun$_DFF_PN0_                 sg13g2_sdfrbpq_1   at   839.04   181.44
    eco: 71 fill cells taken out
    eco: repair added 0 cells
    eco: 19 cells added in all, 45 nets rerouted

The whole sign-off of ``signoff/khanka_dve_field_overrun.toml`` with ``--record`` then ran on that layout (the files of commit ``5a57aad``)::

    PASS  frozen       6 of 6 items passed, 342 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        6 of 6 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1178 s
            note: survivor 22 (all): ... rtl/resampler.sv:58: u_resampler.read_fy is never reset
    PASS  drc          3 of 3 items passed, 2744 s
    PASS  ir           2 of 2 items passed, 1115 s
            note: static, with ideal supplies: VDD at the 1107 points of power.sources; VSS at the 1148 points of power.sources
    SIGNOFF PASS khanka_dve_field_overrun: 31 passed; not applicable: levels, faults, record

=============================== ======================= =======================
figure                          release 1.0 (run 11/13) after the ECO (run 14)
=============================== ======================= =======================
cells added, removed, moved     n/a                     19, 0, 0 (goals 21, -, 0)
nets rerouted                   n/a                     51 (goal 60)
setup, slow corner              +0.373 ns               +0.373 ns
hold, fast corner               +0.113 ns               +0.113 ns
shift setup                     +1.384 ns               +1.308 ns
SRAM inputs' hold (ECO's own)   0.153 ns                0.153 ns
DRC markers, LVS                0, clean                0, clean
drop ``VDD``, ``VSS``           0.0424%, 0.0385%        0.0424%, 0.0385%
power                           44.22 mW                44.23 mW
coverage                        100%, 99.5%             100%, 99.5%
mutants                         29 of 30, 20 of 20      29 of 30, 20 of 20
=============================== ======================= =======================

Sign-off counts 51 rerouted nets where the script rips up 45: the detailed router also moved six neighbours (``net1802``, ``scan_en_tree_1_22``, ``scan_en_tree_1_257``, ``u_cfg_port._0125_``, ``u_cfg_regs._2516_``, ``u_fold_unit._0161_``), found by comparing the routed nets of both DEF files. The fill taken out is not counted by ``[frozen]`` placement, so only the new flip-flop, a new clock sink, stands under ``except``.

The project's own checks ran on the ECO's layout (``make eco-checks``). The equivalence checker proved the ECO's routed netlist equal to the patched RTL with ``scan_en`` at 0 and ``test_mode`` at 0 and at 1 (exit 0 in both), and found it different from the released RTL (exit 1). The checker's lines are in ``tools/logs/run14_equivalence.txt``. The other checks printed::

    scan: PASS, 8 chains, 742 shift cycles                                   chain 5 at 486
    xcheck: 1743 clk and 622 cfg_clk samples, 0 unknown                      patched RTL
    view check: slow PASS, view check: fast PASS                             682 figures each, widest 2.1 ps
    slice check: ... across largest 0.00 ... up largest 0.00
    clock check: clk insertion 1.813 to 2.333 ns, skew 0.520 ns (limits 2.7 and 0.6)
    utilization check: placed ... 56.73 %, +3.73 points over the plan (limit +5)

The first mutant run on the patched copy let ``held_addr[9]`` stuck at 0 in the ``STATUS`` decode survive. The commit run now reads the unlisted addresses one bit away from ``ID`` and ``STATUS``, and the run above caught every mutant but ``read_fy``. The shift slack fell by 76 ps on the same worst path as in 1.0, ``held_addr[2]`` to ``shadow_mirror_c[61]``, a ``cfg_clk`` to ``clk`` crossing under its 7.1428 ns bound. ``held_addr[2]`` now also drives the new decode gate ``eco_overrun_addr_high_c``, so its load rose from 40.0 to 57.5 fF and its clock-to-output from 0.476 to 0.519 ns at the slow corner, with the buffer behind it slower too::

    1.0:      3   39.9546    0.1490    0.4762    0.4762 v u_cfg_port.held_addr[2]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
    ECO:      4   57.4804    0.1788    0.5189    0.5189 v u_cfg_port.held_addr[2]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)

Not checked: the ECO was timed by sign-off and by its own reports alone, with no flat timing of the block in a chip.
