35 Release 5.0, macro arrangements and power
============================================

Release 5.0 puts the 4.1 block in the second chip's 2:1 slot. The floorplan's first hook refused the 4.1 outline, whose die is 1.484:1, and derived the die at 2:1 from the synthesized 5.0 netlist::

    outline: the released outline 1374.36 x 926.10 um (1.484:1) gives 52.95% against 53.00%
    outline: cells 448594 um2 with scan, macros 197954 um2, core 1572.48 x 774.90 um (1218515 um2), derived, utilization 53.06%

Under the rule of 4.0 the same outline would have been kept, at 52.95%. The die is 1,595.16 x 797.58 um (1,272,268 um2) in every run below. Each arrangement went through synthesis, floorplan, placement, the clock tree and global routing in a build folder of its own, with the settings of ``flow/config.mk`` given on make's command line, four threads each. None went to detailed routing until the last. The 4.0 figures beside them are those of the 4.0 layout as ``make release-4.1`` rebuilt it (run 37).

Global routing is judged by the router's own summary: the tracks over capacity after its last pass, the edges short of tracks (which detailed routing cannot recover) and the tightest area in per cent of what detailed routing can fill. The 4.0 layout ended with 36 tracks over on 35 edges, no edge short and a tightest area of 97%, and routed without a fault.

========= ============================================== =============================== ==========================
run       arrangement and settings                       global route                    decided
========= ============================================== =============================== ==========================
4.0       column by the east edge, channels 107.1 um     36 on 35 edges, 0 short, 97%    reference
          (run 37)
A         4.0 column in the 2:1 core: channels 1:2:1 of  stopped at slice placement      column out
          the 299.8 um left, 74.9 um each
B (first) pairs side by side, channels 107.1 um, middle  stopped at legalization         middle at most 160 um
          200 um
B         pairs side by side, channels 107.1 um, middle  221 on 189 edges, 0 short, 106% channel A too full
          140 um, keyer pins beside channel A
B2        as B, keyer pins south of the east pair        238 on 199 edges, 0 short, 102% keyer window not the cause
C         pairs side by side, channels 130 um, middle    96 on 79 edges, 0 short, 107%   taller channels help
          160 um, keyer south
C2        as C, keyer beside channel A                   40 on 36 edges, 0 short, 105%   channel B a passage
D         pairs by opposite edges (apart), channels 130  207 on 167 edges, 0 short, 100% channel A full again
          um, keyer south
D2        as D, channels 107.1 um                        490 on 312 edges, 0 short, 105% taller channels help
E         apart, channels 160 um, register port north of 210 on 168 edges, 0 short, 99%  height alone no cure
          the west pair
E2        apart, channels 130 um, fold stages 100 um     124 on 98 edges, 0 short, 106%  less in front of A
          further west
F         E2 with soft blockages over both channels      21 on 14 edges, 0 short, 108%   blockages cure
F2        C2 with soft blockages over both channels      1 on 1 edge, 0 short, 97%       arrangement chosen
F3        F with channels 107.1 um                       3 on 3 edges, 0 short, 113%     130 um kept
F4        F2 with the keyer south                        7 on 5 edges, 0 short, 102%     keyer beside channel A
G         F2 with the trunk's centre buffer and the      6 on 6 edges, 0 short, 101%     28.904 mW, over the goal
          clock pin under the middle region
========= ============================================== =============================== ==========================

Run A stopped in ``flow/place_slices.tcl`` (FLW-933): at 74.9 um the channel's capture rows and the resampler's sum columns overlap, where 4.0's contents need about 88 um. Run B's first try placed 32 fold-stage registers beyond the core's west edge, since the fold stages' U needs about 540 um west of the macro it faces and a 200 um middle region left 498 um. Legalization found them (DPL-0033), and ``flow/place_slices.tcl`` now stops on a site outside its row (FLW-934).

The congestion report (``reports/congestion.rpt``), binned at 40 um, put every overflow of runs B to E2 in a channel. In B, B2, D, D2 and E it sat in the first 70 to 120 um of channel A behind its west mouth, in C and C2 along channel B, and in D also at channel B's east end. The placement of run E showed why: channel A held 2,259 cells, of them 413 of the tap generator and 304 of the address generator, and channel B 3,414, of them 1,973 of the fold unit. Global placement had taken the channels for floor space, and their traffic then had to leave through the mouths. Taller channels (C against B, D against D2) only spread the same fault. Run D also routed the register port's wires through channel B, since its west pins faced the west pair, so the later apart runs put those pins north of it. Soft blockages over the channels (``CHANNEL_SOFT_BLOCKAGE``), which keep global placement out while the slice registers stand on their sites, cured it in both arrangements (F and F2).

F2 was chosen over F: 1 track over against 21, a tightest area of 97% against 108%, and the two channels 417 um apart instead of 1,075 um. The vertical sum, the output stage and the keyer pins stay beside the channels as in 4.0. In F2 the core's centre fell in channel B, and the clock spine from the south pin crossed bank 3. Run G puts the trunk's centre buffer and the clock pin under the middle region instead: the SRAMs' ``A_CLK`` arrives at 1.729 to 1.738 ns after the tree, against 2.070 to 2.158 ns in F2, with the capture registers 0.053 to 0.062 ns later.

Power
-----

Run G went through the whole flow to GDS, and every own check passed on it, but sign-off's power on the workload (``signoff run --only slack,electrical,power,clocks``) was 28.904 mW, 0.204 mW over the goal of 28.70 mW and 0.474 mW over 4.0. By unit and kind (``make power-table``) the clock tree drew 0.234 mW more than 4.0 and the logic 0.179 mW more. By branch, 0.245 mW of the tree's rise lay behind the fold unit's gates: the two fold stages' branches grew from 133 and 170 to 179 and 196 buffers and inverters. The fold unit (222,297 um2 of cells) did not fit west of the west pair with the configuration registers, and placement spread the second fold stage's flops from x = 79 to 1,325 um along the 204 um band under the pairs, a mean distance of 389 um from their centroid against 229 um in 4.0. The trunk's centre buffer stood in the middle region at x = 1,046 um, while the clock sinks' centroid lay at x = 609 um.

Each later try was taken through the whole flow and the same sign-off subset, in a build folder of its own:

==== ================================================ ========== ========== ============================ ================
run  change against G                                 power      clock tree global route                 decided
==== ================================================ ========== ========== ============================ ================
G    (as above)                                       28.904 mW  6.264 mW   6 on 6 edges, 0 short, 101%  over the goal
I    clock pin and trunk centre at the sinks'         29.165 mW  6.496 mW   6 on 5 edges, 0 short, 99%   worse
     centroid; with the pairs at mid-height the
     centroid lay in the west pair's column and moved
     west to x = 529 um, away from the east sinks
J    pairs flush with the north edge, fold stages at  27.928 mW  5.744 mW   2 on 2 edges, 0 short, 100%  the 5.0 layout
     the mid-height of the band under them; clock pin                                                    (run 36)
     and trunk centre at the sinks' centroid, moved
     east to x = 986 um, clear of the west pair
J2   as J, clock pin and trunk centre under the       28.438 mW  6.077 mW   1 on 1 edge, 0 short, 98%    trunk at the
     middle region, at the core's mid-height                                                             sinks kept
==== ================================================ ========== ========== ============================ ================

With the pairs by the north edge the free core is one band of 397 um under them and the region west of them, instead of two bands of 204 um and that region, and the fold unit stays together: its second stage's flops lie a mean 244 um from their centroid. The trunk at the sinks' centroid then shortens the tree's top levels. J went on to detailed routing with no violation, and its sign-off subset gave setup +0.340 ns and hold +0.113 ns. The 4.0 figures beside J:

================================ ========================== ==========================
figure                           J (5.0)                    4.0 (run 37)
================================ ========================== ==========================
die                              1,595.16 x 797.58 um       1,374.36 x 926.10 um
channels                         130 um, pairs side by side 107.1 um, in one column
global route, tracks over        2 on 2 edges, 0 short      36 on 35 edges, 0 short
tightest area                    100%                       97%
wire length, global route        2,169,513 um               2,181,625 um
``A_CLK``, after the tree        1.729 to 1.733 ns          1.700 to 1.741 ns
power, workload                  27.928 mW                  28.430 mW
clock tree                       5.744 mW                   6.030 mW
================================ ========================== ==========================

G's placed figures are before repair, from ``make path-classes``. Its worst class is the capture registers of bank 1 to the horizontal sum (14 endpoints, -3.191 ns), whose logic the blockage keeps out of channel A. The repair after the tree buffers it, and from the tree on no endpoint lies within 0.1 ns in any run from B on. R90 macros were not tried: the macro's Metal4 supply stripes would run parallel to the Metal5 straps, its Metal2 pins would stand on a vertical edge under a full Metal3 obstruction, and the slice plan would need a generator for vertical pin edges (design review row S83).
