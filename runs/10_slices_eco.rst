10 Slice registers held, fast-corner estimates and the post-route ECO
=====================================================================

Three changes to the flow after run 09, each judged on the routed layout with extracted parasitics. The RTL and the outline are those of run 08.

Slice registers
---------------

"Within two rows of its planned site" bounds the distance from the site in both axes. The slice check limited only the vertical offset, and on the layout of run 08 it passed with the worst register at 2.0 rows up and 20.6 um (5.46 row heights) across. Held to two row heights (7.56 um) in both axes, the same layout fails 70 of 492 registers::

    slice check: FAIL u_fold_unit.entry_x_q[4] lies -20.16 um across and +0.00 um up from its site (-5.3 and +0.0 row heights)
    slice check: 492 registers, in row heights of 3.78 um: across largest 5.46, mean 1.04; up largest 2.00, mean 0.35; limit 2 both ways
    slice check: FAIL 70 of 492 registers

The registers were placed FIRM for global placement and released afterwards. A dump of their sites after each step showed that none moved in global placement or in the repair before legalization, and that legalization moved 465 of them, up to 19.2 um across and 7.56 um up. The tree stage and its repair moved them a little further and sized 75 of them up to ``sg13g2_sdfrbpq_2``. The registers now stay FIRM to the end of the flow: legalization moves the other cells round them, and repair still sizes them in place. ``sg13g2_sdfrbpq_2`` is one site wider than ``sg13g2_sdfrbpq_1``, and the plan already leaves one free site between neighbouring capture registers, so no sizing overlaps another slice register. Every register now sits on its site (0.00 row heights in both axes).

Holding them costs the other cells some freedom in legalization. Timing at placement with ideal clocks went from -2.273 to -2.301 ns (TNS -66.95 to -366.24 ns), and the routed setup slack at the slow corner from 0.42 to 0.28 ns with the flow's own parasitics. The ECO below takes it back.

Hold into the SRAMs
-------------------

The flow repairs hold to a margin of 0.1 ns after the tree and after global routing, yet run 08 measured 46 ps into ``A_DIN`` at the fast corner. The worst path of run 08, timed on run 08's layout in one session with the flow's placement estimates and in another with sign-off's fast SPEF:

========================================= ========= =========
``beat_data[61]`` to bank 3 ``A_DIN[29]`` estimated extracted
========================================= ========= =========
load of ``load_slew1871``                 109.5 fF  78.1 fF
delay of ``load_slew1871``                0.168 ns  0.145 ns
delay of ``load_slew1872``                0.171 ns  0.113 ns
wire to ``A_DIN[29]``                     0.022 ns  0.009 ns
SRAM hold time                            0.315 ns  0.338 ns
clock to ``A_CLK``                        0.816 ns  0.819 ns
slack                                     0.164 ns  0.046 ns
========================================= ========= =========

The clock arrives alike in both; the data does not. Loading both corners in one session changed nothing (0.046 ns either way), so the corners and the clock model at repair are not the cause. The platform's wire estimates serve every corner, while sign-off extracts the fast corner at 0.88 of the nominal capacitance. Over every 25th signal net of the layout, the extracted fast-corner wire capacitance is 0.78 of the estimate (median of 433 nets above 5 fF) and 0.69 on nets above 30 fF. The data into the SRAMs runs on long nets and arrives earlier than the repair saw, and its faster edge raises the SRAM's hold time as well.

``flow/fast_rc.tcl`` now sets the fast corner's estimates to 0.75 of the platform's, at the repair after the tree and after global routing. On the layout with held slice registers, before any ECO, this took the worst hold from 7 ps to 54 ps on the ECO's own extraction (at the earlier 11% corner scaling).

Post-route ECO
--------------

The new ``eco`` stage (``flow/eco.tcl``) reads the routed database, extracts both corners from it, repairs slew, capacitance, setup (to ``ECO_SETUP_MARGIN``) and hold (to ``HOLD_SLACK_MARGIN``, 0.1 ns) on those parasitics, with the stall nets held as at the tree, legalizes, removes the wires of every net whose cells were added, sized or moved, routes them again incrementally, repairs antennas, fills and writes ``6_1_fill.odb``, which the final report and GDS merge read. It then extracts the result and reports it (``eco_before.txt``, ``eco_after.txt``). Nets that the repair changes are estimated from placement rather than by the library's wire-load model.

The hold repair brought every endpoint below 0.1 ns up to it, not only the SRAM inputs: 771 buffers, 761 of them ``sg13g2_buf_1``, in front of 352 more scan inputs (``SCD``), 61 more flip-flop data inputs and 17 more SRAM data pins than before, +0.6% of cell area. With a setup margin of 0.2 ns the sign-off's timing (``--only slack,electrical,clocks,parasitics``) gave 0.190 ns at the slow corner, against 0.386 ns in run 08. At 0.4 ns the ECO sized 37 cells, and sign-off gave 0.369 ns on that layout. The corner extraction was then changed from 1.11 and 0.89 times nominal to 1.12 and 0.88, the factors sign-off states for its own corners. With those the ECO sized 44 cells, and the whole sign-off of run 11 gave 0.373 ns.

============================================ =========== ========== ========== ==========
ECO's own timing, extracted, final layout    setup       hold       SRAM in    stall
============================================ =========== ========== ========== ==========
before the ECO                               0.103 ns    0.051 ns   0.051 ns   held
after the ECO                                0.369 ns    0.112 ns   0.153 ns   held
============================================ =========== ========== ========== ==========

The hold figure after the ECO is a scan input of ``u_cfg_port`` on ``cfg_clk``; the SRAM inputs end at 0.153 ns. ``stall-check`` found 1,134 stall nets and no delay cell on them, and detailed routing ended with 0 violations and 0 antenna violations.

Before and after
----------------

======================================== ==================== ====================
figure                                   run 08               final layout
======================================== ==================== ====================
slice registers across, largest          5.46 row heights     0.00
slice registers up, largest              2.00 row heights     0.00
setup, slow, sign-off                    0.386 ns             0.373 ns
hold, fast, sign-off                     0.046 ns             0.113 ns
``clk`` skew, derated (``clock-check``)  0.538 ns             0.519 ns
``clk`` insertion, derated               1.755 to 2.293 ns    1.813 to 2.332 ns
placed utilization                       55.09%               55.19%
======================================== ==================== ====================

The sign-off figures of the final layout are from run 11. The other checks of sign-off's layout, timing and logic groups passed on the layout of step "0.4 ns" above (a snapshot at 09:05 with the 11% scaling): DRC with the main and extra rules in 1,554 s, LVS, routing, antennas, the grid and every timing check, with setup 0.369 ns and hold 0.113 ns. The project's own checks passed on the final layout, and each routed check failed on its perturbed copy, the slice check twice (a register three row heights up, and one three across).

Not judged here: the router's run time of the ECO against a larger change, and an ECO that changes logic (there is no spare-cell scheme).
