Khanka-DVE physical design
==========================

``khanka_dve`` is laid out flat in IHP SG13G2 with four ``RM_IHPSG13_1P_256x32_c2_bm_bist`` single-port SRAMs. In release 5.0 they stand as two pairs side by side by the east edge of a 2:1 die, the second chip's slot, and in releases 4.0 and 4.1 they stand in a column by the east edge of a 3:2 die (two-port ``RM_IHPSG13_2P_256x32_c2_bm_bist`` up to release 3.0). Signals route on Metal2 to Metal5, the supply grid ends on TopMetal1, and TopMetal2 carries nothing. The tools and the make targets of every step are listed in *Tools*, section Steps. Figures below name the run record that measured them.

Outline
-------

The core is sized from the netlist at the floorplan, with every flop counted at the size of its scan twin:

    core area = (cell area + macro area) / 0.53

Up to release 4.1 the core itself has width : height = 3 : 2, and the die adds the margin round it. Release 5.0 fills a slot that fixes the die at 2:1, so the die is solved at that aspect and the core taken from it (section Release 5.0).

Release 2.0 derived the outline from its own netlist, and 3.0 kept the 2.0 outline. The floorplan's first hook (``flow/outline.tcl``) keeps the outline of a reference LEF, the committed LEF of the release before, while the netlist fills its core to within 0.5 points of 53% (``OUTLINE_KEEP_WINDOW``), and derives a new one otherwise. From 5.0 it also requires the reference's die to have the configured aspect. In 4.0 the single-port macros take 197,954 um2 instead of 385,067 um2, so the 4.0 netlist would fill the 3.0 core to 41.09%, and the outline is derived again: the die is 22.1% smaller than that of 3.0, against a goal of at most 1,300,000 um2.

============================ ========================= ========================= ========================= ========================= ==============================
quantity                     release 5.0               release 4.0 and 4.1       release 2.0 and 3.0       release 1.0 to 1.3        source
============================ ========================= ========================= ========================= ========================= ==============================
cell area with scan twins    460,386 um2               449,211 um2               449,514 um2               474,876 um2               netlist at FOLD_STAGES = 2
macro area                   197,954 um2               197,954 um2               385,067 um2               385,067 um2               4 x 416.64 x 118.78 um from 4.0
core                         1,587.36 x 782.46 um      1,351.68 x 903.42 um      1,536.96 x 1,024.38 um    1,560.48 x 1,039.50 um    whole rows and sites
core margin                  11.34 um                  11.34 um                  11.34 um                  11.34 um                  3 rows
die                          1,610.04 x 805.14 um      1,374.36 x 926.10 um      1,560.12 x 1,047.06 um    1,583.64 x 1,062.18 um
die area                     1,296,308 um2             1,272,795 um2             1,633,539 um2             1,682,111 um2             goal at most 1,300,000 um2 from 4.0
============================ ========================= ========================= ========================= ========================= ==============================

Scan-enable buffers, the spare cells, the clock tree and timing repair add cells after the floorplan. The utilization check holds the floorplan within 0.5 points of 53% and the placement between the floorplan's figure and 58%, since beyond 5 points of growth the outline no longer follows its derivation and must be set again. The spares of release 2.0 join at placement within that margin.

============================ ========== ========== ========== ========== ===================================================
stage                        5.0        4.0        2.0        1.0        run
============================ ========== ========== ========== ========== ===================================================
floorplan                    52.94%     52.93%     52.93%     52.9%      5.0: run 39; 4.0: run 31; 2.0: run 20; 1.0: run 11
placed, with the spares      56.84%     56.74%     56.29%     55.2%      5.0: run 39; 4.0: run 31; 2.0: run 20; 1.0: run 11
============================ ========== ========== ========== ========== ===================================================

Release 5.0
-----------

Release 5.0 is the 4.1 block laid out again in a 2:1 die (width : height) for the slot of a second chip, with every mask new. Registers, ports, clocks, port budgets, the four SRAMs, the test modes and the clock gates' test enable from ``scan_en`` are those of 4.1, whose change is now in the RTL. The RTL also takes the words of each read on the edge after the read, with a held register and a select per pixel bit of each bank (section Read copy below). The fill port (``fs_*``) stays on the north edge, now the long one, the keyer (``px_*``) on the east, the register port (``cfg_*``) and ``field_start`` on the west, and the core reset, the test and scan pins and ``clk`` on the south. Release 4.1 (commit ``5f9f038``) stays the 3:2 product, and the specification's 3:2 outline is met by 4.0 and 4.1, not by 5.0. The figures of this section are those of the 5.0 layout (run 39) where no other run is named. Run 35 records the arrangements that led to it, and run 36 the first 5.0 layout, built from the 4.1 RTL, which run 39 replaces.

Outline
~~~~~~~

The slot fixes the die, so the die is solved at 2:1 from the netlist at 53% and the core is taken from it. With A = (cell area with scan twins + macro area) / 0.53 and the core margin m = 11.34 um (3 rows), the die height H solves

    (2H - 2m) x (H - 2m) = A

The core height is then rounded to whole rows (3.78 um), the core width is 2 x (core height + 2m) - 2m rounded to whole sites (0.48 um), and the die is the core with the margin, so its width lies within one site of twice its height. The 5.0 netlist gives a core of 3,307 sites by 207 rows (1,242,046 um2) at 53.00% in the floorplan's first hook, and a die of 1,610.04 x 805.14 um, whose ratio is 1.9997 (section Outline gives the areas beside those of earlier releases). The first 5.0 layout, without the read copy, had a die of 1,595.16 x 797.58 um.

The hook keeps the outline of the reference LEF (``OUTLINE_REFERENCE_LEF``, now the 4.1 LEF in ``views/release_4_1/``) only if its die has the configured aspect (``DIE_ASPECT``, 2.0) to within one row plus one site and the netlist fills its core to within 0.5 points of 53%. The 5.0 netlist fills the 4.1 core to 53.91%, and the 4.1 die is refused for its aspect as well as its fill::

    outline: the released outline 1374.36 x 926.10 um (1.484:1) gives 53.91% against 53.00%

The derivation up to 4.1, a core at the aspect with the margin round it, does not fit a 2:1 slot either. A 2:1 core gives a die of 1,602.36 x 808.92 um (1.9809:1) for the 5.0 netlist and 1,583.16 x 805.14 um for the 4.1 netlist.

The utilization check (``flow/check_utilization.py``, ``make utilization-check``) holds the outline target of the release named by ``OUTLINE_RELEASE`` in ``flow/config.mk``. For 4.1 that is the specification's 3:2 core, and for 5.0 the second chip's 2:1 slot, which fixes the die. ``flow/check_floorplan.py`` holds the same targets. The check fails when the width of the die (5.0) or the core (4.1) differs from the aspect times its height by more than one row plus one site (4.26 um), when the floorplan is off 53% by more than 0.5 points, or when the placement lies outside the floorplan's figure to 58%. ``make utilization-check-fail`` requires it to fail on the die of a 2:1 core (1,581.72 x 805.14 um, 1.9645:1, 28.56 um off) and on ``DIE_ASPECT = 1.2`` against the release's target.

Floorplan
~~~~~~~~~

Each bank carries the four streams of 4.0 (section Single-port SRAMs and the smaller die). The read runs from ``A_CLK`` into the capture registers in the rows under the bank's pins. The stall runs from the tags in the cache controller to ``A_MEN``, with no delay cell allowed on it. The fill runs from the ``fs_data`` pins on the north edge through the beat registers to ``A_DIN``. The resampler's sums run from the capture registers to the output stage and on to the keyer's pins on the east edge. The capture registers and the horizontal sums of a pair therefore belong in the channel between its two banks. The vertical sum, the output stage and the keyer's pins belong beside the channels and near the east edge, and the fold unit and the address generator, which feed the lookup, take the rest of the core.

The 4.0 column does not fit the 2:1 core. Its four macros take 475.12 um of the 774.90 um core height, and the 299.8 um left give channels of 74.9 um at 1:2:1, where the capture rows and the resampler's sum columns of a channel need about 88 um (run 35, A). Four macros in a row would need 1,667 um of the 1,572.48 um core width. The banks therefore stand as two pairs side by side by the east edge, each pair a column of two banks facing across its own channel as in 4.0. Bank 0 (R0) stands over bank 1 (MX) across channel A by the east gutter, and bank 2 (R0) over bank 3 (MX) across channel B, west of a middle region. Side by side, the two channels lie 417 um apart (1,075 um with the pairs by opposite edges), so the vertical sum, the output stage and the keyer's pins stay beside the channels as in 4.0. The stall reaches the ``A_MEN`` pins of both pairs and still meets hold without a delay cell, and the fill's data cross from the north pins, west of bank 2, with 4.8 ns to spare, so they take no part in the choice (section Timing below).

The pairs stand flush with the core's north edge. This leaves one free band of about 406 um under them across the full width of the core and a region 543 um wide west of the west pair. The fold unit (222,297 um2 of cells in run 36, and 46% of the power) keeps together in the south-west and in that band. With the pairs at mid-height the free core was two bands of 204 um and that region, and the fold unit, which did not fit west of the west pair, spread along the band under the pairs (run 35, G, and section Power below).

The channels are 130 um (107.1 um in 4.0). Taller channels alone only spread the overflow of the first arrangements, but even with the soft blockages described below, channels of 107.1 um left 3 tracks over at a tightest area of 113% (run 35, F3), so 130 um was kept. The middle region is 160 um, since with 200 um the fold stages' U, which needs about 540 um west of the macro it faces, put 32 of its sites beyond the core's west edge (run 35, B's first try). The east gutter is 40 um as in 4.0, and each macro has a 10 um keep-out. A soft placement blockage covers each channel between the keep-outs of its two banks (``CHANNEL_SOFT_BLOCKAGE``). Global placement therefore leaves the channels to their own slice registers, which stand on their sites before it, and legalization may still use the rows. Without the blockages the placer filled the channels with unrelated logic, whose traffic then overflowed at the channels' mouths. In run 35 E channel A held 2,259 cells, 413 of them of the tap generator and 304 of the address generator, and channel B 3,414, of them 1,973 of the fold unit.

============================ ========== ==============================================================
setting, ``flow/config.mk``  value      effect
============================ ========== ==============================================================
``MACRO_ARRANGEMENT``        adjacent   two pairs side by side by the east edge
``MACRO_ROW``                north      the upper banks flush with the core's north edge
``MACRO_CHANNEL``            130        channel between the two banks of a pair, in um
``MACRO_MIDDLE``             160        middle region between the pairs, in um
``CHANNEL_SOFT_BLOCKAGE``    1          soft placement blockage over each channel
``KEYER_WINDOW``             channel    keyer's pins beside channel A
``CLOCK_PIN``                sinks      clock pin and trunk centre at the clock sinks' centroid
============================ ========== ==============================================================

The macro is 416.64 x 118.78 um with its pins on its south edge in R0, which MX turns north. The banks stand at (lower-left corner):

========== ============ ============ =========== ======================================
bank       x (um)       y (um)       orient.     pins
========== ============ ============ =========== ======================================
0          1,141.44     675.02       R0          south, into channel A
1          1,141.44     427.14       MX          north, into channel A
2          564.48       675.02       R0          south, into channel B
3          564.48       427.14       MX          north, into channel B
========== ============ ============ =========== ======================================

Arrangements tried
~~~~~~~~~~~~~~~~~~

Run 35 took each arrangement through synthesis, floorplan, placement, the clock tree and global routing, and the power tries on through the whole flow and sign-off's power. Global routing is given as the tracks over capacity after the router's last pass and the tightest area. No edge was short of tracks in any run.

============= ================================================ ================================ ==========================================
run           arrangement                                      result                           left because
============= ================================================ ================================ ==========================================
4.0           the column in its 3:2 die (run 37)               36 over on 35 edges, 97%         reference
A             the 4.0 column in the 2:1 core, channels of      slice placement stopped          the channels' contents need about 88 um
              74.9 um                                          (FLW-933, sites overlap)
B, first      pairs side by side, middle region 200 um         32 fold-stage sites beyond the   the middle region must be at most 160 um
                                                               core's west edge
B, B2, C, C2  pairs side by side at mid-height, channels       40 to 238 tracks over, 102 to    the placer filled the channels with
              107.1 or 130 um, middle region 140 or 160 um     107%                             unrelated logic
D, D2, E, E2  pairs by opposite edges (apart), channels 107.1  124 to 490 tracks over, 99 to    the same
              to 160 um                                        106%
F             E2 with soft blockages over the channels         21 over on 14 edges, 108%        F2 routes better, channels 1,075 um apart
F2            C2 with soft blockages over the channels         1 over on 1 edge, 97%            the trunk's spine crossed bank 3
F3, F4        F with 107.1 um channels, F2 with the keyer's    3 over at 113%, 7 over at 102%   130 um channels and the keyer beside
              pins south                                                                        channel A kept
G             F2 with the clock pin and trunk centre under     6 over on 6 edges, 101%,         over the power goal
              the middle region                                28.904 mW
H             the 4.0 keyer window with the pairs side by      pin placement stopped (FLW-915)  the window runs downwards
              side
I             G with the clock pin and trunk centre at the     6 over on 5 edges, 99%,          more power
              sinks' centroid, moved west to x = 529 um        29.165 mW
J             pairs flush with the north edge, clock pin and   2 over on 2 edges, 100%,         the 5.0 layout (run 36)
              trunk centre at the sinks' centroid, x = 986 um  27.928 mW
J2            J with the clock pin and trunk centre under the  1 over on 1 edge, 98%,           more power than J
              middle region                                    28.438 mW
============= ================================================ ================================ ==========================================

In B to E2 every overflow lay in a channel, where global placement had taken the channels for floor space and their traffic had to leave through the mouths. Soft blockages over the channels cured it in both arrangements. Side by side (F2) was chosen over apart (F) for its 1 track over against 21, its tightest area of 97% against 108% and its channels 417 um apart instead of 1,075 um. Against 4.0 at global route, 5.0 ends with 2 tracks over against 36 and 2,169,513 um of wire against 2,181,625 um.

Macros turned R90 were not tried. The macro's Metal4 supply stripes would run parallel to the Metal5 straps, its Metal2 pins would stand on a vertical edge under a full Metal3 obstruction, and the slice plan would need a generator for vertical pin edges (design review, row S83).

Pins
~~~~

The pins keep the names, sides, layers and order of the 4.1 LEF (``views/release_4_1/khanka_dve.lef``). ``flow/io_placement.tcl`` centres each side's pins in its interface's window with the 4.1 spacing, squeezed only where the window is shorter, and the windows follow the macros by query. ``make pin-check`` against the 4.1 LEF passes with 0 differences (84 pins north, 34 east, 20 south, 82 west and 2 supply pins).

======= ================================= ======================== ================================================
side    interface                         window (um)              placed
======= ================================= ======================== ================================================
north   fill port                         264.48 to 554.48         300 um to 10 um west of bank 2
east    keyer                             565.92 to 655.02         beside channel A, 20 um in from each end
west    register port, ``field_start``    161.03 to 644.11         0.2 to 0.8 of the die height
south   core reset, test and scan         601.28 to 981.28         400 um to 20 um west of ``clk``
======= ================================= ======================== ================================================

The east window is 89.1 um long, so the 34 keyer pins are spaced at 0.512 of their 4.1 pitch. Pin placement stops on a window that cannot hold its side's pins at the pin pitch, a reversed one included (FLW-915). The 4.0 keyer window, from the top of bank 2 to the foot of bank 1, runs downwards with the pairs side by side, and run 35 H stopped on it::

    pins: the right window 603.72 to 195.46 um cannot hold 34 pins

Clock
~~~~~

The clock pin stands on the south edge under the clock sinks' centroid of the global placement (``CLOCK_PIN = sinks``). ``flow/io_placement.tcl`` takes the centroid of the flip-flops, clock gates and macros and moves it clear of the macro columns with their keep-outs. The centroid lies at x = 787.30 um over 3,701 sinks, inside the west pair's column, and the pin stands at x = 1,001.28 um, just east of that column's keep-out (at 986.40 um in the first 5.0 layout). ``flow/clock_trunk.tcl`` puts the root buffer at the pin and the trunk's centre buffer ``u_clk_trunk_centre`` over the pin at the sinks' centroid height, so the spine runs straight north. In 4.0 the pin stands at the die's centre and the centre buffer at the core's centre.

With the pairs side by side the core's centre lies in channel B, and in F2 the spine from the south pin crossed bank 3, which put ``A_CLK`` at 2.070 to 2.158 ns after the tree. Under the middle region (G) it arrived at 1.729 to 1.738 ns, but the tree drew too much power (section Power below). In 5.0 ``A_CLK`` arrives at 1.917 to 1.937 ns after the tree at nominal delay (1.700 to 1.741 ns in 4.0, run 37), with 4 buffers before it. The tree is deeper than in the first 5.0 layout (section Read copy below).

============================================= ===================== ===================== =========
figure, slow corner, extracted parasitics     5.0 (run 39)          4.0 (run 31)          limit
============================================= ===================== ===================== =========
``clk`` insertion delay, derated              1.824 to 2.245 ns     1.640 to 1.995 ns     2.7 ns
``clk`` skew, derated                         0.421 ns              0.355 ns              0.6 ns
``cfg_clk`` insertion delay, derated          0.674 to 0.753 ns     0.497 to 0.559 ns     2.7 ns
``cfg_clk`` skew, derated                     0.079 ns                                    0.6 ns
SRAM clock pin to capture registers, widest   0.104 ns (bank 0)     0.109 ns (bank 0)     0.2 ns
buffers before the SRAM clock pin             4                     4
============================================= ===================== ===================== =========

The figures are from ``make clock-check`` with the slow SPEF. The widest gap from ``A_CLK`` to its 30 capture registers is 0.104 ns at bank 0, 0.103 ns at bank 1, 0.100 ns at bank 2 and 0.103 ns at bank 3. Sign-off's clock arrival of ``clk`` is 2.029 ns at the slow corner (1.259 ns typical, 0.838 ns fast), and that of ``cfg_clk`` 0.709 ns (0.445 ns typical, 0.304 ns fast).

Slices, spares and scan
~~~~~~~~~~~~~~~~~~~~~~~

``flow/place_slices.tcl`` resolves the slice plan's anchors on the placed macros, and each anchor now follows its own bank. ``bankN`` is the west edge of bank N at its pin edge, ``channel_a`` stands at bank 0's west edge midway between banks 1 and 0, and ``channel_b`` at bank 2's west edge midway between banks 3 and 2. The fold stages face the west edge of the westmost macro, bank 2, at the mid-height of the band under the pairs. The plan's offsets (``flow/slice_plan.tcl``, written by ``flow/slice_plan.py``) are those of 4.0, with the selects and held registers of the read copy added. Slice placement stops on a site in a hard blockage (FLW-932), on one that starts no row (FLW-931), on one outside its row's x extent (FLW-934, new in 5.0) and on two sites that overlap (FLW-933). B's first try in run 35 put 32 fold-stage registers beyond the core's west edge, which only legalization found (DPL-0033), and FLW-934 now stops such a plan. After routing 732 of 732 slice registers and cells are on their sites (``make slice-check``), with a largest sideways shift of 0.0 um.

The spare plan's base lattice (the 125 um checkerboard of G and R clusters) and its dense points over the configuration registers and the cache controller now cover the whole core less the macros and their keep-outs. Up to 4.1 they lay only west of the westmost macro. The rows along the channels between facing macros stay. The plan has 132 clusters with 922 spares and 264 tie cells, and every logic cell lies within 149.0 um of a spare of every kit cell, inside the reach of 165 um (run 36: 142 clusters, 134.7 um). ``make spare-check`` passes, and ``make spare-check-fail`` fails on every bad copy. The spare table is ``views/khanka_dve_spares.txt``.

The 8 scan chains hold 507, 508, 508, 507, 508, 508, 508 and 83 flops, chain 7 on ``cfg_clk``. The shift simulation through every chain of the routed netlist passes (764 shift cycles). ``scan_en`` feeds a buffer tree, and the floorplan check does not count an antenna diode on the port net as a load of that tree.

Read copy
~~~~~~~~~

The capture registers take the select between ``A_DOUT`` and its held copy (specification, section Memory), so the read runs from ``A_CLK`` through one ``sg13g2_mux2_1`` per bit into the capture register, and ``A_DOUT`` also feeds the held register. Left to the placer, the 120 held registers and the synthesized selects were pushed out of the channels by their soft blockages: the held registers of bank 1 stood south of bank 1, 130 to 150 um from their pins, each read crossed the macro twice through two pairs of inverters, and the read fell to +0.113 ns (run 39, first layout). The selects are therefore kit cells in the RTL, and the slice plan places each a free site east of its capture register, with the held register two rows further from the macro, at its capture register's x. The capture rows keep their places under the ``A_DOUT`` pins, since the even bits of a bank are 26 um apart and a capture register, a free site, a select and a free site take 22.56 um. Each select and each capture register can still be sized up in place by one site. The read is then +0.487 ns.

One gate for the held registers of both channels made the tree under the trunk's centre buffer two levels deeper (268 buffers against 189, the sinks at depth 16 against 14) and put every insertion delay about 0.2 ns later, and the clock drew 1.0 mW more than on the layout of run 36 (29.102 mW in all). A gate per channel, like the capture registers', gives 28.546 mW. The tree is still deeper than in run 36, so insertion and skew grow (1.824 to 2.245 ns and 0.421 ns, against 1.620 to 1.947 ns and 0.327 ns), and most of the 0.618 mW added is in the clock buffers.

Timing
~~~~~~

========= ================ ================ ================ ================
mode      setup, 5.0       hold, 5.0        setup, 4.1       hold, 4.1
========= ================ ================ ================ ================
func      +0.404 ns        +0.075 ns        +0.397 ns        +0.111 ns
shift     +1.304 ns                         +0.773 ns
capture   +1.304 ns        +0.075 ns        +0.773 ns        +0.111 ns
========= ================ ================ ================ ================

The table gives sign-off's worst slacks of 5.0 (run 39) and 4.1 (run 33), setup at the slow corner and hold at the fast corner. No hold figure of the shift mode is given here. The post-route ECO ends at setup +0.400 ns and hold +0.076 ns by its own extraction, from +0.329 ns and +0.070 ns before it. It added 604 cells and routed 1,199 nets again, with 1,341 stall nets held (4.0: setup +0.389 ns and hold +0.112 ns after, 619 cells, 1,148 nets and 1,336 stall nets). The stall check finds no delay cell or hold buffer on the 1,341 nets. The worst hold, +0.075 ns at the fast corner, is below the first 5.0 layout's +0.113 ns.

============================================ ===================== ================== ===================== ==================
path, routed layout                          setup, 5.0            hold, 5.0          setup, 4.0            hold, 4.0
============================================ ===================== ================== ===================== ==================
read, ``A_CLK`` to the capture registers     +0.487 ns             n/a                +0.746 ns             n/a
stall, tags to ``A_MEN``                     +1.062 ns             +0.217 ns          +0.983 ns             +0.179 ns
read enable's complement, ``A_REN``          +3.882 ns             +0.367 ns          +4.274 ns             +0.249 ns
write enable, ``A_WEN``                      +3.488 ns             +0.297 ns          +3.496 ns             +0.159 ns
address, ``A_ADDR``                          +3.342 ns             +0.172 ns          +3.436 ns             +0.183 ns
fill data, north pins to ``A_DIN``           +4.650 ns             +0.174 ns          +3.923 ns             +0.147 ns
============================================ ===================== ================== ===================== ==================

The figures are ``make sram-paths`` on the routed parasitics, the worst pin of each class, with setup at the slow corner and hold at the fast corner (4.0: run 31). The read now passes the select, about 0.19 ns, and the first 5.0 layout read +0.715 ns without it. The stall path keeps its hold without a delay cell.

The layout's bound of 30 ns from ``scan_en`` (section Scan enable in the layout) reaches every clock gate's ``SCE`` and every scan select, and ``make sce-paths`` reports it. The latest ``SCE`` arrival of the 60 gates is 5.192 ns, at ``u_cache_ctrl.u_cg_beat``, with a worst slack of 25.463 ns. Over every endpoint of ``scan_en`` the worst setup slack is 25.963 ns, at a scan select, and the worst hold at the fast corner is +0.354 ns (4.1: latest ``SCE`` 5.984 ns, hold +0.216 ns). ``make sce-paths-fail`` requires the report to fail with a bound of 1 ns.

Power
~~~~~

The goals of 5.0 are at most 28.70 mW and 6,528 nJ on the workload (227,444.7 ns, 33,310 cycles), at the typical corner. They come from a budget on 4.0's measured table of run 31 with the plan's two increments. The die's half-perimeter is 92.3 um longer than 4.0's, and from 3.0 to 4.0 a half-perimeter 306.72 um shorter had saved 0.158 mW in the tree and 0.25 mW in the top-level cells. At that rate the tree takes +0.048 mW and the top-level cells +0.075 mW, 0.12 mW in all. Re-placing the units takes 0.15 mW, spread over the three that 3.0 to 4.0 had re-placed most (fold unit, resampler and output stage, +0.05 mW each). The budget totals 28.702 mW.

The plan gave the two increments and the goals, and the split of the budget by unit and kind below was written down only after the first 5.0 layout (run 35, G), from the plan's figures alone. That first layout, with the pairs at mid-height and the trunk under the middle region, drew 28.904 mW and missed the goal. Its clock tree drew 0.234 mW more than 4.0, most of it behind the two fold stages' gates. The second stage's flops had spread from x = 79 to 1,325 um along the 204 um band under the pairs, a mean distance of 389 um from their centroid against 229 um in 4.0. Two changes fixed it (run 35, J): the pairs stand flush with the north edge, so that the fold unit keeps together in one band of 397 um, and the clock pin and trunk centre stand at the sinks' centroid. That layout (run 36) drew 27.928 mW and 6,352 nJ. With the read copy the 5.0 layout draws 28.546 mW and 6,493 nJ (run 39), within the goals and 0.154 mW under the power goal. It no longer meets the 4.1 limits of 28.48 mW and 6,478 nJ, which are not 5.0's.

============================= ============ ============ ============ ============
unit                          4.0 (run 31) budget       5.0 (run 36) 5.0 (run 39)
============================= ============ ============ ============ ============
``u_fold_unit``               13.064 mW    13.114 mW    13.194 mW    13.016 mW
clock tree                    6.030 mW     6.078 mW     5.744 mW     6.290 mW
``u_out_buf``                 1.958 mW     2.008 mW     1.955 mW     1.991 mW
``u_resampler``               1.836 mW     1.886 mW     1.882 mW     1.815 mW
``u_tile_ram`` with SRAMs     1.607 mW     1.607 mW     1.614 mW     1.647 mW
top-level cells               1.335 mW     1.410 mW     1.023 mW     1.239 mW
``u_addr_gen``                0.737 mW     0.737 mW     0.716 mW     0.719 mW
``u_tap_gen``                 0.730 mW     0.730 mW     0.724 mW     0.724 mW
``u_cache_ctrl``              0.552 mW     0.552 mW     0.513 mW     0.517 mW
``u_cfg_port``                0.400 mW     0.400 mW     0.399 mW     0.400 mW
``u_cfg_regs``                0.162 mW     0.162 mW     0.146 mW     0.169 mW
reset synchronizers           0.018 mW     0.018 mW     0.017 mW     0.017 mW
total                         28.430 mW    28.702 mW    27.928 mW    28.546 mW
============================= ============ ============ ============ ============

============================= ============ ============ ============ ===========
kind                          4.0 (run 31) 5.0 (run 36) 5.0 (run 39) change
============================= ============ ============ ============ ===========
flip-flops                    13.705 mW    13.720 mW    13.647 mW    -0.073 mW
clock buffers and inverters   6.030 mW     5.744 mW     6.290 mW     +0.546 mW
SRAMs                         0.965 mW     0.965 mW     0.967 mW     +0.002 mW
other logic                   7.546 mW     7.319 mW     7.451 mW     +0.132 mW
clock gates                   0.185 mW     0.181 mW     0.191 mW     +0.010 mW
total                         28.430 mW    27.928 mW    28.546 mW    +0.618 mW
============================= ============ ============ ============ ===========

The change is from run 36 to run 39. In run 36 the fold unit overran its line by 0.080 mW, and the clock tree (-0.334 mW) and the top-level cells (-0.387 mW) came in far under theirs, since the fold unit keeps together under the pairs and the trunk stands at the sinks' centroid. In run 39 the clock tree overruns its line by 0.212 mW, and the other lines stay under theirs. The budget was written for the 4.1 RTL and has no line for the read copy, whose 240 cells and two gates draw little themselves (the held registers 0.021 mW, the selects 0.006 mW); most of the 0.618 mW is the deeper tree (section Read copy).

Feed points and drop
~~~~~~~~~~~~~~~~~~~~

The grid keeps the layers, widths and pitches of section Power grid, and TopMetal2 stays free. The chip's feed points are made again over the 5.0 die at the first chip's TopMetal2 strap plan: horizontal straps 5.0 um wide at a pitch of 37.8 um, with the first ``VDD`` strap at y = 39.69 um and the first ``VSS`` strap at y = 20.79 um.

======= ======================= ============================ ==========
net     TopMetal2 straps        TopMetal1 straps crossed     crossings
======= ======================= ============================ ==========
VDD     20, y = 39.69 to 757.89 42                           840
VSS     21, y = 20.79 to 776.79 42                           882
total                                                        1,722
======= ======================= ============================ ==========

The 4.0 and 4.1 die had 1,704, and the first 5.0 layout 1,702. ``make feed-points`` writes the points to ``signoff/khanka_dve.feed_points.toml``, and ``make feed-points-check`` fails when they differ from those the routed layout gives. The static drop fed there is 0.050% on ``VDD`` and 0.060% on ``VSS`` (run 39). The limit is the block's share, 0.10% of the 3% per rail, and 4.1 dropped 0.040% and 0.037% (run 33).

The second chip's TopMetal2 plan is not given. The points assume the first chip's strap plan, and the block's share of the drop (0.10% of the 3%) is the one set with the first chip. Both must be confirmed by the second chip (integration notes, section Power).

Macro column
------------

Releases 1.0 to 4.1 stand the four macros in one column by the east edge (``MACRO_ARRANGEMENT = column`` in ``flow/floorplan.tcl``). Release 5.0 stands them as two pairs side by side, described in section Release 5.0. The column's west edge stands at x = 905.76 um in 4.0 (805.44 um in 2.0 and 3.0, 828.96 um in 1.x), which leaves a 40 um gutter to the east core edge. Each macro has a 10 um keep-out on its sides, and the whole gutter is kept free of cells. The height beside the macros is shared as channel A, middle region and channel B in the ratio 1:2:1, each edge on a row. The floorplan script places the column and the banks from the core by query.

========== ============ ============ =========== ======================================
bank       y (um), 4.0  y (um), 2.0  orient.     pins
========== ============ ============ =========== ======================================
0          795.98       898.75       R0          south, into channel A
1          570.78       642.60       MX          north, into channel A
2          238.14       268.38       R0          south, into channel B
3          11.34        11.34        MX          north, into channel B
========== ============ ============ =========== ======================================

The section Single-port SRAMs and the smaller die below gives why 4.0 keeps the column and the pairs facing each other across two channels.

The slice registers of ``flow/slice_plan.tcl`` are placed FIRM at their sites before global placement and stay there to the end of the flow: legalization moves other cells round them, and repair sizes them in place. The plan leaves a free site between neighbouring capture registers, so that ``sg13g2_sdfrbpq_2`` fits. The single-port macro's pin edge is 416.64 um long, shorter than the 30 capture registers of a bank with their free sites (518 um), so in 4.0 the even bits stand in the row next to the macro's pins and the odd bits in the row beyond, each under its ``A_DOUT`` pin where the row allows. After routing every slice register is on its site (*Slice registers held, fast-corner estimates and the post-route ECO*, and run 21 for 2.0). Released for legalization, as before that run, they moved up to 5.46 row heights across.

Power grid
----------

============ ================ ============ ================================================
layer        width            pitch        use
============ ================ ============ ================================================
Metal1       0.44 um          every row    rails along the cell rows
Metal5       2.0 um           30.24 um     horizontal straps, each centred on a rail of its net
TopMetal1    2.2 um           37.8 um      vertical straps, the block's ``VDD`` and ``VSS`` pins
============ ================ ============ ================================================

The rails reach TopMetal1 through via stacks where a TopMetal1 strap crosses them. A Metal5 strap lies exactly over a rail of its own net (VDD straps over VDD rails, VSS over VSS, 3.78 um apart), so the stacks of that rail pass through the strap and join it. The Metal5 straps also join TopMetal1 at every crossing and cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!`` on VDD, ``VSS!`` on VSS), where Metal4 to Metal5 vias connect them. No stack stands between two crossings, so Metal2 to Metal4 stay free along the rails.

The static drop is set by the rail current between two stacks of a net, and it grows with the square of their distance. A TopMetal1 pitch of 75.6 um dropped 3.3% on VDD and 4.0% on VSS at placement, over the 3% limit, and 37.8 um is the pitch used. The analysis is fed over the TopMetal1 straps, at the typical corner with the default activity.

============================ =========== =========== =====================================
layout                       VDD         VSS         run
============================ =========== =========== =====================================
placed, 75.6 um pitch        3.30%       4.01%       *Power grid over the cell rows*
placed, 37.8 um pitch        1.29%       1.19%       *Power grid over the cell rows*
routed, 37.8 um pitch        0.75%       0.92%       *Whole sign-off with the changed lock*
2.0, fed at the crossings    0.050%      0.041%      run 21
============================ =========== =========== =====================================

From run 13 on, sign-off feeds the grid at the crossings of the chip's proposed TopMetal2 straps with the block's TopMetal1 straps (integration notes, section Power), at the workload's power. The grid of 5.0 keeps these widths and pitches, and its feed points and drop are given in section Release 5.0.

Clock tree
----------

Up to release 4.1 ``clk`` enters at the centre of the south edge, and a designed trunk carries it north to the core centre. In 5.0 the pin and the trunk's centre buffer stand at the clock sinks' centroid instead (section Release 5.0, Clock). The trunk is a root buffer (``u_clk_trunk_root``, ``sg13g2_buf_8``) at the pin and a spine to the centre buffer (``u_clk_trunk_centre``, with its lower-left corner at 772.32, 521.64 um in 2.0). Both trunk cells are placed by script and held, and every sink of ``clk`` hangs on the centre buffer. The tree builder repeats the spine with four inverters and builds the balanced tree from the centre, gated branches included, with leaf clusters of at most 8 sinks (IHP's fanout limit) and 60 um across. The trunk and every tree level that reaches no register or macro pin are routed on Metal4 and Metal5.

In 2.0 the centre buffer drives 235 sinks: the 58 clock gates, the four ``B_CLK`` pins (``A_CLK`` in 4.0) and the registers that stay on the free-running clock. Every gated register hangs below its gate, and the builder gives each gate a subtree of its own, so the buffers behind a gate stop with it. The 47 gates of 2.0 that open only on a write, a fill or an entry load head 518 buffers and inverters (1,642 in the tree, against 1,124 in 1.3), which draw leakage alone while their gate is closed.

Each SRAM's clock pin hangs on the free tree, while its capture registers sit behind a clock gate. After the tree, ``sg13g2_buf_2`` cells are put before the pin until it is at most 0.1 ns ahead of the latest of its capture registers at nominal delay (of the earliest up to 2.0), which keeps the read path's wire budget, about 0.6 ns at 6.734 ns. Up to 3.0 that pin was ``B_CLK``, which only launched the read and captured ``B_MEN``. The single-port macro's ``A_CLK`` launches the read, captures the read enable and address (the stall path) and captures the fill's data and address from the beat registers behind their gate, so its place is set against all three: within 0.2 ns of its capture registers (clock check), ``A_MEN`` hold met without a delay cell, and ``A_DIN`` and ``A_ADDR`` hold met with the 0.1 ns margin (sign-off's slack at both corners, and ``make sram-paths``).

============================================= ===================== ===================== ===================== =========
figure, slow corner, extracted parasitics     4.0 (run 31)          3.0 (run 28)          2.0 (run 21)          limit
============================================= ===================== ===================== ===================== =========
``clk`` insertion delay, derated              1.640 to 1.995 ns     1.672 to 2.127 ns     1.578 to 2.126 ns     2.7 ns
``clk`` skew, derated                         0.355 ns              0.455 ns              0.548 ns              0.6 ns
``cfg_clk`` insertion delay, derated          0.497 to 0.559 ns     0.539 to 0.606 ns     0.439 to 0.499 ns     2.7 ns
SRAM clock pin to capture registers, widest   0.109 ns (bank 0)     0.146 ns (bank 3)     0.145 ns (bank 3)     0.2 ns
buffers before the SRAM clock pin             4                     4                     6
============================================= ===================== ===================== ===================== =========

The figures are from ``make clock-check`` with the slow SPEF of the hand-off views. The insertion delay and skew carry the 5% derates (early and late), and the gaps of ``A_CLK`` (``B_CLK`` up to 3.0) are at nominal delay. An H-tree of sixteen taps above the builder, tried first for 1.0, left the gated branches unbalanced (*Clock trunk*). In 3.0 the builder's nominal skew bound is 0.2 ns (0.3 ns up to 2.0). The figures of 5.0 stand beside those of 4.0 in section Release 5.0, Clock.

Repair after the tree
---------------------

The constraints are read again once the tree is built, so that the port budgets count from the tree. Setup is repaired first, with the stall path free to be sized and buffered. The nets of the stall path are then held: the fan-in of every SRAM enable pin that the read enable can reach, back to registers, ports and the read addresses, and that of every clock gate whose enable shares a gate-driven net with it. Up to 3.0 that pin was ``B_MEN``. In 4.0 the search starts at every ``A_MEN`` and ``A_REN``, and leaves out each net whose every source is a source of the macro's write enable ``A_WEN``: that is the write branch, from ``beat_valid``, ``beat_window`` and the beat count, which joins the read enable in the gate that drives ``A_MEN`` and is repaired for hold in front of that gate. ``A_REN``, the complement of the write enable, is therefore not on the stall path, and ``A_MEN`` and the read enable's nets are. ``flow/stall_nets.tcl`` finds them by query. It takes in the global enable ``u_cache_ctrl`` ``pipe_en``, its tree and the 11 gates of the pipeline, and leaves out the 47 gates of 2.0, whose enables come from a write, a fill or a pointer. Hold repair then pads ``A_DIN``, ``A_BM`` and the SRAM address pins with a margin of 0.1 ns. The hold on the nets stays for the repair after global routing and for the ECO.

In 2.0 the lookup word ``lk_word`` also reaches ``B_MEN``, through the compare of the held word. A net that drives an SRAM read address is therefore left off the stall path, since those pins need hold padding and the compare starts at a register with most of the period to spare. In 4.0 the read address reaches ``A_ADDR`` through the select between fill and read address, so a net that drives the select's inputs is left off as well, and the repair pads the address at the select's output, the ``A_ADDR`` net. The ECO of 4.0 held 1,336 nets (1,317 in 3.0, 1,327 in 5.0). Repair after global routing may buffer a stall net anew, and hold repair could then size that buffer into a delay cell of the same footprint, so delay cells are kept out of that repair and wait for the post-route ECO, which holds the stall path's drivers while it repairs hold.

The platform's wire estimates serve both corners, but extraction at the fast corner gives about three quarters of their wire capacitance, so the repair saw the data into the SRAMs later than sign-off does and the margin shrank to 46 ps after routing. The repairs after the tree and after global routing therefore time the fast corner with its estimates scaled to 0.75 (``flow/fast_rc.tcl``). A check after the tree and after routing fails if a delay cell or hold buffer drives any net of the stall path.

Post-route ECO
--------------

The ``eco`` stage (``make route-eco``) repairs the routed database on parasitics extracted from it at both corners (the kit's nominal rules scaled by 1.12 and 0.88, as sign-off scales its corners). It repairs slew and capacitance, then setup to a margin of 0.4 ns (``ECO_SETUP_MARGIN``) and hold to 0.1 ns, with the stall nets held. After legalization the wires of every net whose cells were added, sized or moved are removed, and those nets are routed again by incremental global and detailed routing. Antennas are repaired, the rows are filled again and ``6_1_fill.odb`` is written, which the final report and the GDS merge read. The stage then extracts its own result and reports both (``eco_before.txt`` and ``eco_after.txt`` in the reports). Every later ECO goes through the same script, which rebuilds by content like the other stages.

================================ ============ ============ ============
ECO's own timing, extracted      setup        hold         SRAM inputs
================================ ============ ============ ============
1.0, before                      0.103 ns     0.051 ns     0.051 ns
1.0, after                       0.369 ns     0.112 ns     0.153 ns
2.0, before                      0.105 ns     0.063 ns     0.063 ns
2.0, after                       0.410 ns     0.115 ns     0.146 ns
3.0, before                      0.476 ns     0.070 ns     0.074 ns
3.0, after                       0.475 ns     0.114 ns     0.119 ns
4.0, before                      0.401 ns     0.070 ns     0.114 ns
4.0, after                       0.389 ns     0.112 ns     0.147 ns
5.0, before                      0.272 ns     0.083 ns
5.0, after                       0.336 ns     0.127 ns
================================ ============ ============ ============

In 1.0 the repair sized 44 cells for setup and added 771 hold buffers, most in front of scan inputs (*Slice registers held, fast-corner estimates and the post-route ECO*). In 2.0 it added 767 cells and routed 1,429 nets again (run 21), in 3.0 775 cells and 1,430 nets (run 28), in 4.0 619 cells and 1,148 nets (run 31), and in 5.0 591 cells and 1,189 nets (run 36). No figure for the SRAM inputs is given for 5.0. Delay cells are kept out of its slew and setup repair and allowed for hold.

Timing at 148.5 MHz
-------------------

Release 3.0 is the 2.0 function at 6.734 ns. Every path of ``clk`` lost 0.409 ns against 2.0, and run 24 took the 2.0 RTL through the flow with only the period changed. ``flow/path_classes.tcl`` lists every functional setup endpoint of ``clk`` within 0.1 ns at the slow corner, one worst path each, after placement, after the tree, at global routing and on the routed SPEF, and ``flow/path_classes.py`` sorts them by start and end register group with their logic levels, their share of wire and their slowest cell. The families, failing endpoints and worst slack of the 2.0 RTL:

================================ ============= ============= ============= ============
family                           placed        tree          global route  routed
================================ ============= ============= ============= ============
resampler horizontal sum         45, -1.457    11, -0.367    8, -0.211     0
fold products                    30, -0.678    21, -0.368    9, -0.118     3, -0.037
resampler vertical sum           125, -0.616   12, -0.017    0             0
fold distance and reflection     43, -0.457    29, -0.267    1, -0.002     0
stall to ``B_MEN``               4, -0.396     1, -0.085     0             0
lookup to cache registers        32, -0.231    0             0             0
================================ ============= ============= ============= ============

Causes and fixes, one family at a time:

- Resampler horizontal sum. The weight register fanned out to the compares with 0 and 16, to 120 mask gates in front of the products and to six products, 29 levels with 3 to 5% wire. The sum is 16 x odd + w x (even - odd), which is 16 x odd at w = 0 and 16 x even at w = 16 for any data, so the RTL now chooses those two weights after the product by a compare made beside it (specification, section Resampler). The vertical sum keeps its masks in front: there the data arrive last, and choosing after the product read 0.25 ns worse in synthesis.
- Stall to ``B_MEN``. Each bank's read enable hung on the global ``pipe_en``, whose tree reaches the eleven pipeline gates, and the held word's nine registers per bank loaded from the same net (review row S29). Each bank's read enable is now formed from the hit in a gate of its own that drives only ``B_MEN``, and the held word's registers load from a second gate. The RTL writes a copy of the hit for each bank on a kept wire, but synthesis joins them into one net, which drives the eight gates beside the separate ``pipe_en`` gate (review row S39). The stall still reaches every pipeline enable and every ``B_MEN`` in the cycle of the tag compare.
- Lookup to cache registers. ``u_out_buf`` ``almost_full`` loaded from the next occupancy, which waits for ``push`` and thus for the stall. It now chooses by ``push`` and ``pop`` among three compares of the registered occupancy (specification, section Flow control), which load exactly what the old compare loaded at every occupancy.
- Fold products, distance and reflection. One 16 x 16 product or a 33-bit sum a cycle, 25 to 31 levels with 0 to 2% wire and no cell that stands out: logic depth alone. Synthesis now runs at its high effort with a late cell derate 5% above the layout's, so that it builds these for less time than layout leaves them. No pipeline stage is added.
- Resampler vertical sum. It closes after the tree without a change.

After the changes no endpoint lies within 0.1 ns from the tree on, and the ECO ends at setup +0.475 ns and hold +0.114 ns by its own extraction (the final layout of runs 25 and 28):

================================ ============= ============= ============= ============
family, 3.0                      placed        tree          global route  routed
================================ ============= ============= ============= ============
resampler horizontal sum         46, -2.114    0             0             0
fold distance and reflection     15, -0.290    0             0             0
resampler vertical sum           82, -0.227    0             0             0
fold products, stall, lookup     0             0             0             0
================================ ============= ============= ============= ============

The placed figure of the horizontal sum is one ``sg13g2_inv_1`` of about 1.5 ns on the weight's fan-out, which the repair after the tree buffers.

The rest of the layout is that of 2.0, apart from the clock plan below. The floorplan keeps the 2.0 outline while the netlist fills its core to within 0.5 points of 53% (``OUTLINE_KEEP_WINDOW``), and the 3.0 netlist gives 53.03%, so the die, the core and every pin stay where they were. The slice plan and the spare plan are unchanged, and so is the clock trunk, whose centre buffer the script places by query: it stands at 779.52, 521.64 um in 3.0. ``B_CLK`` launches the read and captures ``B_MEN``. Moving it earlier would give the read more wire, but the clock check holds it within 0.2 ns of its capture registers (review row S41), and moving it later takes ``B_MEN`` hold at the fast corner, where no delay cell may go. It is now buffered until it is at most 0.1 ns ahead of the latest of its capture registers at nominal delay, rather than the earliest as in 2.0, since routing had left bank 0 0.204 ns from its latest register (run 25). That moves it later by at most the registers' spread, about 0.05 ns, well inside the 0.3 ns that ``B_MEN`` hold allows. The tree builder's nominal skew bound went from 0.3 to 0.2 ns, because at 0.3 the fill beat register's branch ended 0.641 ns after the SRAMs' ``A_CLK`` once derated and extracted. The repair settings are unchanged, with the ECO's setup margin at 0.4 ns. The layout's constraints now give the free test pins no setup check, since sign-off holds both by case analysis in every mode it times and at the functional period the repair had put inverters on the ``scan_en`` port's net (review row S42).

Single-port SRAMs and the smaller die
-------------------------------------

Release 4.0 is the 3.0 function, cycle for cycle, with each tile bank on an ``RM_IHPSG13_1P_256x32_c2_bm_bist`` behind the wrapper described in the specification, section Memory. The macro is 416.64 x 118.78 um against 702.83 x 136.97 um, with its pins on the south edge and Metal1 to Metal4 blocked as before. Its slow-corner clock-to-output is 5.13 to 5.26 ns over the first row of its table (5.25 to 5.39 ns for the two-port macro), and its setup and hold tables for address and enables are those of the two-port macro.

Floorplan
~~~~~~~~~

Each bank carries four streams: the fill's data and address from the beat registers, whose data come from the ``fs_data`` pins on the north edge; the read address and read enable from the lookup stage, the enable being the end of the stall path from the tags; and the read data into the capture registers, from which the resampler's two channels run to the output stage and the keyer's pins on the east edge. The resampler, the output stage and the capture registers therefore want the macros between them and the east pins, and the fold unit and the address generator, which feed the lookup, fill the west. That is the 3.0 arrangement, and 4.0 keeps it: a column of the four banks by the east edge, banks 0 and 1 facing each other across channel A and banks 2 and 3 across channel B, each channel holding its pair's capture registers and one half of the resampler's horizontal sums. Four macros in a row would need 1,667 um of the 1,352 um core width, and two by two would leave one of each pair facing a core edge, away from its channel.

The column is 475.12 um of the 903.42 um core height, and the 428.30 um left are shared 1:2:1 as channel A (107.1 um), the middle region (214.2 um) and channel B (107.1 um), against 119.1, 238.2 and 119.1 um in 3.0. The fill's data cross at most the column's height from the north pins, with 3.9 ns to spare, so they take no part in the choice.

============================================ ===================== ================== ===========================
path, routed layout of 4.0                   setup, slow corner    hold, fast corner  wire it is given
============================================ ===================== ================== ===========================
read, ``A_CLK`` to the capture registers     +0.746 ns             n/a                two rows under the pins
stall, tags to ``A_MEN``                     +0.983 ns             +0.179 ns          no delay cell, held nets
read enable's complement, ``A_REN``          +4.274 ns             +0.249 ns          from registers
write enable, ``A_WEN``                      +3.496 ns             +0.159 ns          padded before the OR gate
address, ``A_ADDR``                          +3.436 ns             +0.183 ns          padded at the select
fill data, north pins to ``A_DIN``           +3.923 ns             +0.147 ns          across the column
============================================ ===================== ================== ===========================

The figures are ``make sram-paths`` on the hand-off parasitics of the layout of run 31, the worst pin of each class. The read enable reaches ``A_MEN`` through one OR gate with the write enable, which comes from registers, and ``A_REN`` is the write enable's complement, so the stall path reaches ``A_MEN`` alone (specification, section Memory).

The pins keep the names, sides, layers and order of the 3.0 LEF (``views/release_3_0/khanka_dve.lef`` at 4.0's commit), and ``flow/io_placement.tcl`` centres each side's pins in that interface's window with the 3.0 spacing, squeezed only where the window is shorter. The east window between banks 2 and 1 is 174 um long, so its 34 keyer pins are spaced at 0.883 of their 3.0 pitch. The clock trunk's centre buffer stands at 685.44, 461.16 um (779.52, 521.64 um in 3.0), and the grid keeps its pitches. The chip's feed points are made again over the 4.0 die at its strap pitch (``make feed-points``): 1,704 crossings against 2,187, since 423 of the 3.0 points lie outside the smaller die (integration notes, section Power).

Timing
~~~~~~

The 4.0 layout went through the whole flow once and met every target; no layout was tried before it. The path classes of ``flow/path_classes.tcl`` (``make path-classes``), beside those of 3.0:

================================ ============= ============= ============= ============ =============
family                           placed, 4.0   placed, 3.0   tree, 4.0     global route routed, 4.0
================================ ============= ============= ============= ============ =============
resampler horizontal sum         46, -2.628    46, -2.114    0             0            0
address generator                7, -0.691     0             0             0            0
fold products                    31, -0.526    0             0             0            0
fold distance and reflection     49, -0.358    15, -0.290    0             0            0
resampler vertical sum           38, -0.071    82, -0.227    0             0            0
lookup to ``almost_full``        1, -0.044     0             0             0            0
================================ ============= ============= ============= ============ =============

The placed figures are before repair. The horizontal sum's worst is again the weight register's fan-out, now one ``sg13g2_o21ai_1`` of 1.44 ns driving 0.123 pF to a sum register in channel A, which the repair after the tree buffers. From the tree on no endpoint lies within 0.1 ns, and global routing leaves no edge short of tracks (the tightest area, 97%, lies west of bank 1's pin edge). The ECO ends at setup +0.389 ns and hold +0.112 ns by its own extraction, and sign-off gives +0.397 ns and +0.111 ns (run 31).

Scan enable in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds ``test_mode`` and ``scan_en`` by case analysis in both of its modes (0 in ``func``, 1 in ``shift``), so it times no path from either pin. Up to 3.0 the layout's constraints gave both pins no setup check. ``test_mode`` is static for a whole test and keeps that. ``scan_en`` changes between shift and capture at the tester's rate, so from 4.0 the layout bounds it with ``set_max_delay 30.0`` from the pin at an input delay of 0: the shift period (40 ns) less the 10 ns input budget that the shift constraints give every core input. The bound covers the ``scan_en`` buffer tree to the select pin of every scan flip-flop, and the repair sizes that tree against it. On the layout of run 31 the tree reaches its last select pin 4.09 ns after the pin, 26.08 ns inside the bound, with 0.216 ns of hold at the fast corner (``make sram-paths``, which times the test pins as the layout leaves them). It does not cover capture: the launch and capture of a capture cycle at the functional period are neither timed nor simulated, as in 3.0, and ``scan_en``'s hold is timed in the layout only with an input delay of 0.

Clock gate test enable from scan_en
-----------------------------------

Release 4.1 is a change of the routed 4.0 layout (commit ``1611c1b``) in the metal and via masks alone. The ``SCE`` pin of every ``clock_gate`` instance, the 58 ``sg13g2_slgcp_1`` cells named ``u_cell`` in their wrappers, leaves the ``test_mode`` tree for the ``scan_en`` tree, so that each gate is held open in shift and follows its own enable in capture. ``test_mode`` keeps the bypass selects of the two reset synchronizers (``u_rst_sync.u_bypass/S`` and ``u_cfg_rst_sync.u_bypass/S``). From 5.0 the change is part of the RTL, and the layout of section Release 5.0 is built from it. The change's scripts, its make targets and its sign-off configuration stay at commit ``5f9f038``. ``make release-4.1`` checks that commit out in a git worktree under ``build/release_4_1`` and runs its ``make signoff``, which rebuilds 4.0 and then makes the 4.1 change on it (run 37). The 4.1 hand-off views stay in ``views/release_4_1/``. The figures below are those of the 4.1 layout of run 33.

The change found its points by query on the routed database and walked the ``test_mode`` tree from the root. A tree input whose subtree drives ``SCE`` pins alone moved whole, and a net that also leads to a bypass select was split, so that the path to the select stayed on ``test_mode``. Three nets were split (net1101, net1102 and ``u_cfg_regs._0113_``), and their other pins are the 11 points that reach the 58 ``SCE`` pins. Each point joined the nearest ``scan_en`` net with room below the kit's fanout limit of 8, at most 17.9 um away, through an even number of inversions, since the ``scan_en`` tree holds buffers alone. No spare was taken, and no cell was added, removed, moved or resized.

The pruned nets kept their wire less the dead branches, and 3 dead pieces stayed as stubs, where an upper run or a via's minimum metal area needed them. Joins passed over nets with wire above Metal4, so the change stayed on Metal4 and below. The new branches were routed on Metal2 to Metal4 with 1,060 nets near them held, and detailed routing left 0 DRC markers and 0 antenna violations. 12 nets differ from 4.0: the 3 pruned ``test_mode`` nets and the 9 ``scan_en`` nets that gain pins (net1036 and ``scan_en_tree_1_121``, ``_122``, ``_223``, ``_241``, ``_246``, ``_344``, ``_395`` and ``_454``). No special net (supply) differs. The two GDS files compared layer by layer differ in five masks alone:

========== ============
mask       area changed
========== ============
Metal2     9.747 um2
Via2       0.866 um2
Metal3     26.590 um2
Via3       0.180 um2
Metal4     4.125 um2
========== ============

Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer are unchanged. The block carries no metal fill of its own, so the chip's fill over the block is made again on the changed metal layers (integration notes, section Release 4.1 on a 4.0 chip).

Timing
~~~~~~

The ECO's own timing after the change, on parasitics extracted at both corners, is setup +0.389 ns and hold +0.112 ns, as in 4.0.

Sign-off times a third mode, capture, for both the 4.0 and the 4.1 configurations, at the slow, typical and fast corners. Its constraints (``constraints/khanka_dve_capture.sdc``) hold ``test_mode`` at 1 and ``scan_en`` at 0 by case analysis, run both clocks at 40 ns and give every port 10 ns. The resets are bounded by 10 ns inside the block without a hold check, since the tester holds them inactive. The crossings between ``cfg_clk`` and ``clk`` keep their functional bound of 6.734 ns without a hold check, since a capture cycle pulses one clock alone. Both clocks on one edge would miss hold on the register port's request crossing, which a metal-only change cannot mend (integration notes, section Test). The locked limits give the 40 ns clocks and the 10 ns budgets to shift and capture alike. The reset entry of the crossing check keeps ``modes = ["func"]``, and capture has an entry of its own (scheme ``other``, on ``rst_n`` and ``cfg_rst_n``), whose reason is that the synchronizers are bypassed and the resets held inactive.

Sign-off runs limited to the timing checks (``--only``) gave the following worst slacks. Each is a run of its own and not a whole sign-off.

====================================== ========= ===================== ==================
layout                                 mode      setup, slow corner    hold, fast corner
====================================== ========= ===================== ==================
4.0 (run 31)                           capture   +0.773 ns             +0.111 ns
4.1 (run 33)                           func      +0.397 ns             +0.111 ns
4.1 (run 33)                           shift     +0.773 ns
4.1 (run 33)                           capture   +0.773 ns             +0.111 ns
====================================== ========= ===================== ==================

In the 4.0 configuration capture gives the same figures as shift, and in 4.1 the two setup figures agree to the picosecond. No hold figure of the 4.1 shift mode is given here.

The layout's bound of 30 ns from ``scan_en`` (section Scan enable in the layout) covers the ``SCE`` pins of the gates from 4.1 on, as well as the selects of the scan flip-flops, since both hang on the same tree. On 4.1 the latest ``SCE`` arrival is 5.984 ns, at ``u_tile_ram.u_cg_odd_rows``, 24.690 ns inside the bound at the slow corner, and the worst hold at a gate is +0.503 ns at the fast corner. Over every endpoint of ``scan_en`` the worst setup slack is 26.076 ns and the worst hold +0.216 ns, on 4.0 and 4.1 alike. On 4.0 the gates' ``SCE`` pins have no setup check, since the layout's constraints give ``test_mode`` none, and their worst hold is +0.445 ns. Sign-off judged 4.1 with a configuration of its own, whose frozen items kept the 4.0 placement, clock tree and the layers from Via4 up, and the whole sign-off of the 4.1 configuration is run 33.

Power
-----

Release 2.0 keeps the function of 1.3 and recovers the power that clocks registers holding their value. The figures are sign-off's power of the routed netlist with its parasitics, at the typical corner, on the testbench's workload at 140 MHz (33,755 ``clk`` edges after reset, 16,384 pixels). ``flow/power_table.py`` sums its per-instance table by unit and kind, finds the clock network by tracing ``clk`` and ``cfg_clk`` through buffers, inverters and gates, and gives each flip-flop its clock. ``flow/activity_groups.py`` takes a simulation of the workload on the RTL and gives, for every register, the share of edges on which its clock runs and the share on which any of its bits changes.

Where 1.3 spends it
~~~~~~~~~~~~~~~~~~~

=================================== ======== =============================================================
kind, release 1.3 (run 18)          mW       notes
=================================== ======== =============================================================
flip-flops                          20.95    3,549, with the 69 spares that draw nothing; clock pins included
clock buffers and inverters         8.99     1,124 cells
SRAMs                               7.16     4.0 reads per pixel
other logic                         7.07
clock gates                         0.07     11
total                               44.24
=================================== ======== =============================================================

=============================== ========= ========== ============ ============ ================================
registers, release 1.3          flops     mW         clock runs   bits change  clock
=============================== ========= ========== ============ ============ ================================
``u_cfg_regs`` shadow and       1,028     6.24       100%         < 0.01%      free ``clk``
active sets
``u_cache_ctrl`` tags           192       1.16       100%         0.02%        free ``clk``
``u_cache_ctrl`` beat register  64        0.32       100%         0.66%        free ``clk``
``u_out_buf`` entries           256       1.34       100%         96.4%        free ``clk``, one entry loaded
                                                                               a cycle
fold unit                       1,181     7.90       98.5%        up to 98%    three gates on ``pipe_en``
=============================== ========= ========== ============ ============ ================================

The configuration registers change only at a register write or a swap (about 22 writes and one swap in the workload), yet take about 6 uW each, and the free-running trunk spends another 1.93 mW in 185 buffers that feed only them. The tags load only at the workload's 7 fills, and 77 trunk buffers (0.71 mW) feed only the cache controller. An output entry is loaded on every edge on which the write pointer rests on it, although only one of the eight can be written, and 49 trunk buffers (0.53 mW) feed only the output stage. Every bank is read on every pixel, but only 3.76 of the 4 reads per pixel have a non-zero bilinear weight, and the lookup word changes on 24% of the edges while pixels pass on 49%, so most reads fetch the word that the bank's outputs already hold.

The fold unit's gated clocks run on 98.5% of the edges, and the 11 existing gates already head their subtrees. Gating its registers by their valid bit, or moving those gates, would save nothing on this workload and would put a cell on the stall path, so neither is done.

Changes
~~~~~~~

=========================================== ======================================== ============ ============================================
change                                      cost                                     estimate     enable, its timing and test
=========================================== ======================================== ============ ============================================
a gate per shadow register (21) and one     22 gates                                 8.1 mW       ``shadow_load`` and the address, from the
for the active set                                                                                port's registers; ``swap_copy``, from
                                                                                                  registers
a gate per tag line                         16 gates                                 1.6 mW       ``fill_done`` and the fill line, from
                                                                                                  registers
a gate for the beat register                1 gate                                   0.47 mW      ``fs_data_valid``, an input with 3.9 ns
                                                                                                  outside
a gate per output entry                     8 gates                                  1.6 mW       ``!full`` and the write pointer, from
                                                                                                  registers
SRAM read only where the weight is not      compare logic                            0.43 mW      from the lookup registers, in parallel
zero                                                                                              with ``pipe_en``
SRAM read only where the outputs do not     36 flip-flops, an 8-bit compare a bank   up to 3 mW   the same
hold the word already
=========================================== ======================================== ============ ============================================

Each estimate is the power of the registers' clock pins and of the trunk buffers that feed only them, less that of the new gates, and counts each change after the others. Each gate is the hand-written ``clock_gate`` wrapper of ``sg13g2_slgcp_1``, whose test enable is ``test_mode``, so every gate is open in shift and capture as before. The registers behind the new gates keep their scan flip-flops and their places on the chains. A gated register loses its hold multiplexer, about 25,000 um2 in all (synthesis gave 388,345 um2 against 413,331), which is why the outline is derived again.

The beat register is read only as the SRAMs' fill data, which is written only when the registered ``fs_data_valid`` and ``fs_data_ready`` are both 1, so loading valid beats alone changes no written word. A bank whose bilinear weight is zero is masked in the resampler, and an SRAM holds its outputs until its next read, so a read is skipped when the bank's weight is zero or when its outputs hold the word asked for. The last word read is kept for each bank and is cleared by the next fill beat into that bank. These two changes alter when the beat register and the ``B_MEN`` pins load, and nothing at the ports. The equivalence run against the 1.3 RTL names exactly these points, and with the two changes written into the 1.3 RTL it proves the 2.0 netlist equal, every gated register paired with its free-running original (``make -f tools/verify.mk equivalence-release``).

None of the new enables is on the stall path. The gates' enables come from registers, or from ``fs_data_valid``, and are timed by the gates' clock-gating checks. ``pipe_en`` reaches the read enables as before, as the last input of the AND, and loads the held word's registers, which adds a D pin to its fanout.

Result
~~~~~~

============================= ============ ============ ===========
kind                          1.3 (run 18) 2.0 (run 21) change
============================= ============ ============ ===========
flip-flops                    20.95 mW     12.89 mW     -8.06 mW
clock buffers and inverters   8.99 mW      5.90 mW      -3.09 mW
SRAMs                         7.16 mW      0.86 mW      -6.30 mW
other logic                   7.07 mW      7.14 mW      +0.07 mW
clock gates                   0.07 mW      0.17 mW      +0.10 mW
total                         44.24 mW     26.97 mW     -17.27 mW
============================= ============ ============ ===========

============================= ============ ============
unit                          1.3 (run 18) 2.0 (run 21)
============================= ============ ============
``u_cfg_regs``                6.296 mW     0.150 mW
``u_cache_ctrl``              1.744 mW     0.499 mW
``u_out_buf``                 2.438 mW     1.738 mW
``u_tile_ram`` with SRAMs     7.758 mW     1.454 mW
``u_fold_unit``               12.269 mW    12.372 mW
``u_resampler``               1.747 mW     1.722 mW
``u_addr_gen``                0.700 mW     0.703 mW
``u_tap_gen``                 0.691 mW     0.695 mW
``u_cfg_port``                0.385 mW     0.385 mW
clock tree                    8.988 mW     5.904 mW
top-level cells               1.207 mW     1.333 mW
============================= ============ ============

The goal is 32.5 mW, with the workload's energy at most 7,843 nJ and its length and cycle count no larger than those of 1.3. The first 2.0 layout, with every change but the held-word read, drew 32.74 mW (run 20). The held word cut the reads from 3.76 to 0.39 per pixel and the SRAMs from 6.74 to 0.86 mW. The fold unit is now nearly half of the block's power.

Release 4.0
~~~~~~~~~~~

The goals of 4.0 are those of 3.0's layout: at most 28.48 mW and 6,478 nJ over a workload no longer than 227,445 ns (run 28). The 4.0 layout draws 28.430 mW on the same workload (run 31), and the 3.0 rebuild of run 30 gives the column beside it (``make power-analysis-3.0``).

============================= ============ ============ ===========
kind                          3.0 (run 30) 4.0 (run 31) change
============================= ============ ============ ===========
flip-flops                    13.599 mW    13.705 mW    +0.106 mW
clock buffers and inverters   6.188 mW     6.030 mW     -0.158 mW
SRAMs                         0.916 mW     0.965 mW     +0.049 mW
other logic                   7.593 mW     7.546 mW     -0.047 mW
clock gates                   0.187 mW     0.185 mW     -0.002 mW
total                         28.482 mW    28.430 mW    -0.052 mW
============================= ============ ============ ===========

============================= ============ ============
unit                          3.0 (run 30) 4.0 (run 31)
============================= ============ ============
``u_cfg_regs``                0.133 mW     0.162 mW
``u_cache_ctrl``              0.532 mW     0.552 mW
``u_out_buf``                 1.896 mW     1.958 mW
``u_tile_ram`` with SRAMs     1.547 mW     1.607 mW
``u_fold_unit``               12.991 mW    13.064 mW
``u_resampler``               1.717 mW     1.836 mW
``u_addr_gen``                0.740 mW     0.737 mW
``u_tap_gen``                 0.738 mW     0.730 mW
``u_cfg_port``                0.398 mW     0.400 mW
clock tree                    6.188 mW     6.030 mW
top-level cells               1.585 mW     1.335 mW
============================= ============ ============

The smaller die shortens the tree and the top-level nets, which draw 0.41 mW less, and the units spend 0.35 mW of that again, most of it in the resampler, the fold unit and the output stage, whose cells were placed anew, and 0.049 mW in the SRAM line. The SRAM line comes from the kit's typical Liberty view, which gives ``A_CLK`` an energy per edge by enables (read 26.0 pJ, write 33.4 pJ, write-through 37.7 pJ, 0.30 pJ with only ``A_REN`` high, none with all three low). Sign-off's power run, however, is given each pin's duty and toggle rate apart, so a state of several enables is priced as a product of separate duties (review row S53). In 3.0 ``A_MEN`` and ``A_WEN`` share one net and ``B_MEN`` reads alone, and the 448 fill writes of the workload (15.0 nJ) came out near zero; in 4.0 ``A_MEN`` carries both, and the macros show 0.049 mW more, about 11 nJ over the workload. Counted from the enables of the workload, edge by edge, the four macros spend 220.19 nJ in 3.0 and 220.05 nJ in 4.0, with ``A_REN`` (``B_REN`` in 3.0) high on every idle edge. Sign-off's figure, with the 11 nJ, is the one the goals judge: 28.430 mW and 6,466 nJ against 28.48 mW and 6,478 nJ.

Spare cells
-----------

Spare cells let a later logic change be made in the metal and via masks alone. Release 1.2 added them to the routed 1.1 layout as an ECO. From 2.0 on they are part of the flow, with the plan of 1.2: two cluster types on a 125 um checkerboard, rows along the SRAM channels and extra points over the configuration registers and the cache controller, a reach of 165 um from every logic cell to a spare of every kit cell, the same tie levels and the same names.

``flow/spares.tcl`` runs as the hook before the resize step of placement (``PRE_RESIZE_TCL``), on the globally placed design. It writes the DEF of global placement, derives the plan from it with ``flow/spare_plan.py`` (``results/spare_plan.txt``), creates the tie cells and spares, puts each in the nearest free span to its cluster point and sets them FIRM, so that legalization moves other cells round them. Gates, ties and tie nets are marked do-not-touch against repair. The spare flip-flops are left free, with their clock on the low tie, and the tree builder takes none of them as a sink. The tie nets route with the rest of the design.

In 2.0 the plan has 140 clusters (71 of type G and 69 of type R) with 982 spares and 280 tie cells, and every logic cell lies within 138.1 um of a spare of every kit cell (run 21). The generator counts the cells that global placement leaves over a macro or a blockage at the nearest free point, and checks each cluster's fit against the free area within 40 um, since the cells are not yet legal. Scan stitching runs before the hook, so the spares stay off the chains.

Late changes and the cells they take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================ =====================================================================
late change                                  cells for one change
============================================ =====================================================================
``STATUS`` or ``CONTROL`` bit                a flip-flop, two NAND gates for set and clear, an AND-OR gate and an
                                             inverter into ``read_data``, a ``buf_2`` where an address bit is at
                                             its fanout limit
control fix in the cache controller, the     one AND-OR or OR-AND gate for a missed condition, a NAND or NOR with
address generator or the output stage        an inverter for an extra qualifier, a flip-flop and an XOR or NOR for
                                             a wrong edge
one-bit fix in a fold-stage or resampler     an XOR or XNOR for an inverted bit, a 2:1 multiplexer for a wrong
slice                                        source
flag on the pixel port                       a flip-flop to align it with ``px_valid``, one gate, a ``buf_8`` for
                                             the run to the east edge
============================================ =====================================================================

The mix follows from these. Every input of a spare is tied, and a cluster has one ``sg13g2_tielo`` and one ``sg13g2_tiehi``, each within the kit's fanout limit of 8, so a cluster can hold at most 16 inputs. One of each kit cell needs 31. The cells are therefore split into two cluster types of 16 inputs each, G for the simple gates and R for the flip-flop and the wide cells, laid out as a checkerboard.

===================== ===== ===== =========================================
kit cell              G     R     inputs and tie level
===================== ===== ===== =========================================
``sg13g2_inv_1``      2           ``A`` low
``sg13g2_buf_2``      1           ``A`` low
``sg13g2_buf_8``            1     ``A`` high
``sg13g2_nand2_1``    1           both high
``sg13g2_nor2_1``     1           both low
``sg13g2_nand3_1``    1           all high
``sg13g2_nor3_1``           1     all low
``sg13g2_a21oi_1``    1           ``A2`` high, ``A1`` and ``B1`` low
``sg13g2_o21ai_1``    1           ``A2`` low, ``A1`` and ``B1`` high
``sg13g2_xor2_1``           1     both high
``sg13g2_xnor2_1``          1     both high
``sg13g2_mux2_1``           1     ``S`` and ``A0`` high, ``A1`` low
``sg13g2_sdfrbpq_1``        1     ``CLK``, ``D``, ``SCD``, ``SCE`` low, ``RESET_B`` high
spares                8     6
tied inputs           16    16    8 on each tie cell
===================== ===== ===== =========================================

Each input sits at its non-controlling level: NAND inputs high, NOR inputs low, and the side input of the AND-OR and OR-AND gates so that they reduce to a NOR and a NAND. A spare used with fewer inputs than it has therefore leaves the rest on their tie net, and every tie net can stay at its 8 loads. The flip-flop is the design's own scan flip-flop with asynchronous reset. Its clock is tied low, so it draws no clock power, its reset is inactive and its scan enable is 0.

Reach and pitch
~~~~~~~~~~~~~~~

A spare in a path adds its own delay and two wires, from the net's driver to the spare and from the spare to the load. It was measured on the 1.2 layout with the what-if script of that release (run 16). In each of six units it takes the register with the least D slack at or above 0.98 ns, puts a spare of each gate kind at about 40, 80, 120 and 165 um between the D net and the D pin, and times the path at the slow corner with placement estimates scaled by 1.12, as extraction scales that corner. Over the 288 cases the added delay stays within

    delay = 0.11 ns + 6.5 ps/um x d

where d is the larger of the spare's distances to the driver and to the load. The three-input gates and ``xor2_1`` are the slowest, since their output slew also raises the setup time of the register behind them (``nand3_1`` added 1.32 ns at 194 um). A further 0.1 ns is kept back for the derates on the new cells and for the difference between estimates and extraction, so a path with slack S can take a spare up to (S - 0.21 ns) / 6.5 ps/um away.

The paths that a change touches run into and out of the registers that it changes, so each register counts with the worse of its D and Q slack (on the 1.1 layout, run 16):

========================= ========= =========== ======================= =====================
unit                      registers worst slack at least 1.28 ns        served by the grid
========================= ========= =========== ======================= =====================
``u_cfg_regs``            1,037     0.608 ns    1,009                   1,031
``u_cfg_port``            116       1.304 ns    116                     116
``u_cache_ctrl``          300       0.327 ns    262                     295
``u_addr_gen``            188       0.608 ns    162                     181
``u_tap_gen``             115       0.510 ns    75                      101
``u_tile_ram``            120       1.034 ns    0                       120
``u_fold_unit``           1,181     0.401 ns    656                     844
``u_resampler``           120       0.369 ns    27                      90
``u_out_buf``             299       0.491 ns    85                      209
``px_*`` outputs                    2.853 ns
========================= ========= =========== ======================= =====================

The reach is 165 um, so that a change in the configuration registers or the cache controller, the likeliest places for one, can take its spares from any cluster: 97% of the configuration registers and 87% of the cache controller's have the 1.28 ns that a spare at 165 um needs. A cluster spreads up to 40 um round its point, since free runs wide enough for a flip-flop are scarce in the fold stages. Each type alone stands on a square lattice turned by 45 degrees, whose farthest point lies one pitch away in Manhattan distance, so the pitch is 165 - 40 = 125 um.

The last column counts the registers whose slack covers the delay of a spare gate of every kind from its actual nearest cluster (run 16), which the extra points over the configuration registers and the cache controller bring closer. The registers left over, most of them in the fold stages, the resampler and the output stage, take a spare only if the change also removes logic from the path. The stall path out of the cache controller (0.327 ns) is one of them. A denser grid did not fit 1.2: the spares took 1.0 point of utilization, and the placed utilization was then 57.73% against the 58% that the utilization check allows. In 2.0 they take about 1 point again, and the placement ends at 56.29%.

Placement, names and checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares are named ``spare_<cluster>_<index>`` and the ties ``tie_<cluster>_lo`` and ``tie_<cluster>_hi``, which drive the nets ``spare_<cluster>_lo`` and ``spare_<cluster>_hi``. The kit cell is the master, so ``get_cells spare_* -filter "ref_name == sg13g2_nand2_1"`` finds every spare NAND. No spare stands on a planned slice site, within 10 um of an SRAM or in the gutter, within 10 um of the trunk buffers, or within 10 um of the core edge.

``make spare-check`` derives the plan again from the globally placed DEF and requires it to equal the one the layout used. It then reads the routed layout and fails when a planned cell is missing or farther than 40 um from its cluster point, when a spare input is not on its cluster's tie net of the planned level, when a spare output is connected, or when a logic cell lies beyond 165 um from every spare of some kit cell, and it prints the largest such distance for each kit cell. ``make spare-check-fail`` runs it on a bad copy for each of these faults. The spare table (``views/khanka_dve_spares.txt``) is a hand-off view.

Using a spare
~~~~~~~~~~~~~

A metal-only change first clears the do-not-touch mark of the spares it uses and of their tie nets, since the database refuses to reconnect a marked cell or net. An input that the change leaves unused stays on its tie net. Moving an input to the other tie level puts a ninth load on that net unless the same change frees one there, so the tie levels above are chosen to make that unnecessary.

Spare flip-flops are outside the scan chains, and the chain check leaves out every flip-flop whose clock is on a low tie. A change that uses one must

- take its ``CLK`` off the tie net onto a clock leaf net of the same clock and clock gate as the registers it works with, with fewer than 8 sinks. In 2.0 most registers of the configuration registers, the cache controller and the output stage sit behind clock gates of their own, so the change must search the leaves of the right gate. The rest of those units stay on the free-running ``clk``.
- join ``RESET_B`` to the reset net of those registers, at a buffer below the fanout limit, and ``SCE`` to the local scan-enable net.
- put ``SCD`` and ``Q`` between two neighbouring flip-flops of one chain of the same clock, which makes that chain one longer and adds one link to shift timing.

The leaf gains one sink and its latency grows. In the review's what-ifs a join to a nearby leaf moved its latency by 10 ps, and one to a leaf 189 um away by 95 ps (design review, row S15), against the 0.052 ns that 2.0 leaves below the 0.6 ns skew limit, so such a change must run the clock check again. The next change is judged with ``[frozen]`` keeping ``base_layers``, and its ``clock_tree`` entry lists the flip-flop under ``except``, as release 1.1 listed ``OVERRUN``.

Earlier releases
----------------

Releases 1.1 to 1.3 were changes on the routed layout of the release before. Their patches, scripts and views stay at their release commits, and the README says how to rebuild each. Release 1.1 (commit ``4304858``) added ``OVERRUN`` with 19 cells in free sites of the 1.0 layout (run 14). Release 1.2 (commit ``2537004``) added 966 spares and 276 tie cells into free sites of the 1.1 layout (run 16). Release 1.3 (commit ``54b0a23``) changed the ``OVERRUN`` set term and ``ID`` with three spares of cluster c064, in the Metal1 to Metal3 masks alone (run 18). Release 2.0 carries their function in a new layout: the 1.1 and 1.3 changes are in the RTL, and the flow places the spares.

Routing
-------

Signals route on Metal2 to Metal5. The global router keeps back a share of each layer for the detailed router.

========= ========== =========================================================
layer     held back  reason
========= ========== =========================================================
Metal2    0.55       most cell pins
Metal3    0.45
Metal4    0.10       0.15 left one gcell edge beside the column over by a track
Metal5    0.15
========= ========== =========================================================

Antennas are repaired after detailed routing, and only ``sg13g2_fill_1`` and ``sg13g2_fill_2`` fill the rows, since the decap cells break Metal1 rules.

Checks
------

=========================== =================================================================================================== ==================
target                      what fails                                                                                          limit
=========================== =================================================================================================== ==================
``grid-check``              a supply net not connected, or its static drop over the limit                                       3%
``stall-check``             a delay cell or hold buffer on the stall path                                                       none
``slice-check``             a slice register further from its site than the limit, across or up                                 7.56 um
``clock-check``             insertion delay or skew of a clock, or an ``A_CLK`` against any of its capture registers            2.7, 0.6, 0.2 ns
``utilization-check``       the outline's ratio against the release's target, the floorplan's or the placement's utilization    2:1 die, 53%
``view-check``              a port's setup, hold or clock-to-output, or a clock's latency, in a Liberty view against the
                            routed timing; the LEF's outline, pins or obstructions against the DEF                              0.5% or 5 ps
``spare-check``             a plan other than the layout's, a planned spare or tie missing or over 40 um from its cluster
                            point, an input off its tie net, an output connected, a logic cell beyond reach of a kit cell       40, 165 um
``pin-check``               a signal pin of the LEF missing or extra against the 4.1 LEF, on another side or layer, or out of
                            order along its side; a supply pin of another name or layer                                         none
``feed-points-check``       the committed feed points other than those made from the routed layout at the chip's strap pitch    none
=========================== =================================================================================================== ==================

``routed-checks-fail`` runs each of the first five on a perturbed copy of the routed design and requires each to fail, ``view-check-fail`` does so for the view check, ``spare-check-fail`` for the spare check, and ``pin-check-fail`` for the pin check, on copies of the 4.1 LEF with two pins swapped, a pin on another side or layer, a pin renamed, a pin off the edge or across a corner, and a line cut short, while a copy shrunk to a smaller outline must pass.

Layout
------

.. image:: layout.png

The picture shows the routed design of release 5.0 (run 39) without its supply grid, drawn by ``flow/layout_image.tcl`` from the final DEF (``make layout-image``). The two pairs of macros stand in the upper half of the die towards the east, bank 2 over bank 3 west of the middle region and bank 0 over bank 1 by the east gutter, and their channels carry dense Metal5 east towards the keyer's pins beside channel A. The fold unit's logic fills the south-west and runs along the band under the pairs. The grey areas are rows left to fill cells: the north-west corner beside the fill pins, the north end of the middle region, the south-east corner under bank 1 and patches along the south edge.
