25 The 3.0 RTL at 6.734 ns
==========================

Two layouts of the 3.0 RTL followed the analysis of run 24, each through the whole flow (``make final``), with the path classes of ``flow/path_classes.tcl`` at every stage.

The RTL changes
---------------

Each SRAM bank's read enable got its own copy of the hit and the held word's registers a second copy of the read enable, the almost-full flag became a choice by ``push`` and ``pop`` among three compares of the registered occupancy, and the horizontal sum chose the weights 0 and 16 last instead of masking the banks in front of the product. Synthesis at medium effort gave 26,465 cells (26,634 for the 2.0 RTL at 6.734 ns). The RTL was proved equal to that of 2.0 (``make -f tools/verify.mk equivalence-release``, exit 0) and the locked testbench passed its twelve runs in 33,310 cycles.

A first version also chose the weights last in the vertical sum. Synthesis then read -1.07 ns into the output entries, against -0.82 ns with the masks in front, since there the data, not the weight, arrives last. The vertical sum kept its masks.

================================ ============= ============= ============= ============
family                           placed        tree          global route  routed
================================ ============= ============= ============= ============
resampler horizontal sum         20, -1.344    6, -0.289     0             0
fold products                    40, -1.059    31, -0.583    1, -0.026     0
fold distance and reflection     54, -0.600    33, -0.394    4, -0.136     0
resampler vertical sum           95, -0.492    34, -0.136    0             0
stall, lookup, address, tap      0             0             0             0
================================ ============= ============= ============= ============

The stall to ``B_MEN``, the lookup into the cache registers and the almost-full flag no longer came within 0.1 ns at any stage. The fold's products and sums were now the worst family, with 26 to 31 levels and at most 2% wire. The ECO read -0.322 ns before and -0.062 ns after it, and the routed SPEF +0.010 ns. ``scan_en`` again failed the floorplan check.

Synthesis margin and the scan enable
------------------------------------

The fold paths are logic depth, so synthesis got the high effort and a late cell derate 5% above the layout's, and the ``scan_en`` port's net was held from repair like the tree below it. Synthesis gave 26,270 cells and 392,851 um2 (393,220 um2 before), and the outline of 2.0 gave a starting utilization of 53.03%, so the floorplan kept it and the pins stayed at their 2.0 places.

================================ ============= ============= ============= ============
family                           placed        tree          global route  routed
================================ ============= ============= ============= ============
resampler horizontal sum         49, -1.747    3, -0.024     0             0
fold distance and reflection     46, -0.466    19, -0.212    0             0
resampler vertical sum           82, -0.282    0             0             0
fold products                    0             0             0             0
================================ ============= ============= ============= ============

At placement the horizontal sum's worst path has one ``sg13g2_inv_1`` of 1.44 ns on the weight's fan-out, which the repair after the tree buffers. From global routing on, no endpoint lies within 0.1 ns. The ECO read +0.160 ns before it and +0.332 ns after it, with hold at +0.118 ns, and the floorplan check passed.

``signoff run --only slack,electrical,clocks`` on this layout passed all three: setup +0.355 ns (``u_resampler.horizontal_even[13]`` from ``weight_even_column``), hold +0.118 ns at the fast corner, shift setup +0.606 ns, ``B_MEN`` setup +0.593 ns (bank 0) and hold +0.361 ns at the fast corner, the SRAM read into ``horizontal_odd`` +0.427 ns, clock skew 0.208 ns and latency 1.870 ns. Nothing else of sign-off was run on it here.

The clock plan
--------------

The own checks on that layout (``make own-checks view-check``) all passed but the clock check, which found bank 0's ``B_CLK`` 0.204 ns ahead of its latest capture register, over 0.2 ns. The buffers before ``B_CLK`` had been added until it was at most 0.1 ns ahead of the earliest of them, at placement estimates, and the capture registers spread over 0.052 ns. ``flow/post_cts.tcl`` now measures against the latest. The next layout passed that item, but the skew of ``clk`` was 0.641 ns against 0.6 ns: the 64 registers of the fill beat, behind their gate, were the latest sinks at 2.173 ns, and the SRAMs' ``A_CLK`` the earliest at 1.532 ns. The tree builder's skew bound is nominal and taken at placement estimates, so it went from 0.3 to 0.2 ns.

The third layout, with the same netlist, gave:

============================================= ==========================
item                                          result
============================================= ==========================
``clk`` insertion, derated (``clock-check``)  1.769 to 2.241 ns
``clk`` skew, derated                         0.472 ns
``B_CLK`` to capture registers, widest gap    0.152 ns (bank 0)
buffers before ``B_CLK``                      7
ECO's own timing, before                      setup +0.163 ns, hold +0.072 ns
ECO's own timing, after                       setup +0.381 ns, hold +0.102 ns
path classes within 0.1 ns                    1 after the tree (+0.070 ns), none from global routing on
floorplan, placed utilization                 53.02%, 56.36%
pins against the 2.0 LEF (``pin-check``)      positions compared, 0 differences
spare check                                   994 spares and 284 ties, largest distance 132.5 um
scan shift through the routed chains          8 chains, 747 shift cycles, PASS
============================================= ==========================

Every own check and the view check passed on it, and the feed points written from its DEF by ``flow/feed_points.py`` equal those committed for 2.0. Its whole sign-off, stopped in the DRC, is run 26.

The test pins
-------------

The design review of 3.0 found that holding the ``scan_en`` port's net left the pin with 0.249 pF in the hand-off view, and ``scan_en`` timed at 6.734 ns in the layout's constraints with +0.001 ns to a ``cfg_clk`` scan enable on nets that repair may not touch (row S42). The layout's constraints now give the free test pins no setup check, and the port's net is free again. The fourth layout (``build/flow_r4``, then ``build/flow`` at commit ``30f60b4``, the same DEF byte for byte) gave:

============================================= ==========================
item                                          result
============================================= ==========================
path classes within 0.1 ns                    146 at placement, none from the tree on
ECO's own timing, before                      setup +0.476 ns, hold +0.070 ns
ECO's own timing, after                       setup +0.475 ns, hold +0.114 ns
buffers before ``B_CLK``                      4
``scan_en`` port's net                        the tree's top buffer and two repair buffers
floorplan check                               PASS
============================================= ==========================

Its whole sign-off is run 28.
