Integration notes
=================

``khanka_dve`` is delivered as a hardened block, and the chip places two instances of it, one for each DVE channel. It is one flat level with four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` SRAMs, its own power grid up to TopMetal1 and signal routing on Metal2 to Metal5. Metal1 and TopMetal1 carry only the supply grid, and TopMetal2 above the block is free for the chip.

Release 3.0 is the block's 148.5 MHz speed grade: the function, ports and registers of releases 2.0 and 1.3 (``ID`` 0x4B44_5603), so software sees no difference, closed with ``clk`` at 6.734 ns instead of 7.1428 ns. It is a new layout of all layers in the 2.0 footprint: the same die and core, and every pin at its 2.0 name, side, layer and position, so the block drops into the chip's 2.0 slot with new masks and the 3.0 views. The chip must clock it at 148.5 MHz and balance its port partners to the 3.0 arrivals (section Clocks). The figures below are from run 28 in ``runs/``, the whole sign-off of the 3.0 layout, and from the hand-off views written from that layout, unless another run is named.

Outline
-------

============================ ====================================================================
item                         value
============================ ====================================================================
die                          1,560.12 x 1,047.06 um (1,633,539 um2), origin at the south-west corner
core (cell rows)             1,536.96 x 1,024.38 um, from (11.52, 11.34) to (1,548.48, 1,035.72) um
signal pins                  220 on the die edge: 84 north and 20 south on Metal2, 34 east and 82 west on Metal3
supply pins                  ``VDD`` and ``VSS``, vertical straps on TopMetal1 (see Power)
obstructed layers            Metal1 to TopMetal1
free for the chip            TopMetal2
============================ ====================================================================

The die is that of 2.0; the die of releases 1.0 to 1.3 was 1,583.64 x 1,062.18 um. ``make pin-check`` holds the 3.0 LEF to the 2.0 LEF kept in ``views/release_2_0/``, and fails on a signal pin that is missing or extra, on another side or layer, out of order along its side, or, since the outline is the same, with any shape other than in 2.0.

The fill port is on the north edge west of the SRAM column, the pixel output on the east edge, the register port and ``field_start`` on the west edge, and ``clk``, ``rst_n`` and the test pins on the south edge. Every pin, with its layer and position, is listed in the section Pins at the end.

Power
-----

The block's supply pins are 40 ``VDD`` and 41 ``VSS`` straps on TopMetal1, vertical, 2.2 um wide and alternating at a pitch of 37.8 um per net. The ``VSS`` straps are centred from x = 25.12 to 1,537.12 um and the ``VDD`` straps from x = 44.02 to 1,518.22 um, and the straps run from about y = 10.7 to 1,036.4 um. The chip feeds them from a grid of horizontal TopMetal2 straps, which joins a TopMetal1 strap of its own net at every crossing, and nowhere else.

The grid below is the one the block's drop was analysed with. Positions are in the block's coordinates.

================================ ==============================================================
item                             value
================================ ==============================================================
direction                        horizontal, across the TopMetal1 straps
width                            5.0 um
pitch                            37.8 um per net, ``VSS`` and ``VDD`` alternating 18.9 um apart
first ``VSS`` strap              centred at y = 20.79 um, 27 straps up to y = 1,003.59 um
first ``VDD`` strap              centred at y = 39.69 um, 27 straps up to y = 1,022.49 um
vias at each crossing            two TopVia2 cuts, one above the other
crossings                        1,080 on ``VDD``, 1,107 on ``VSS``
TopMetal2 density                26.4% over the core, 25.8% over the die
================================ ==============================================================

The width is the largest that keeps the normal TopMetal2 space of 2.0 um (TM2.b), since a line wider than 5.0 um must keep 5.0 um from a neighbour that runs beside it for more than 50 um (TM2.bR). A TopVia2 cut is 0.9 um square and needs 0.5 um of metal around it on both layers (TV2.a, TV2.c, TV2.d). The 2.2 um TopMetal1 strap therefore takes one cut across its width (1.9 um), and the 5.0 um TopMetal2 strap takes two along its width at the 1.06 um space (3.86 um, TV2.b). The pitch repeats that of the TopMetal1 straps, so each net's grid has square cells and no point of a strap lies more than 18.9 um from a crossing, except at the straps' ends (at most 28.57 um on ``VDD`` at the south end and 32.35 um on ``VSS`` at the north end). The lowest of the 54 straps lies 9.45 um above the core's south edge and the highest 13.23 um below its north edge. A further ``VSS`` strap, at y = 1,041.39 um, would lie beyond the ends of the TopMetal1 straps. Together the straps cover 26.4% of TopMetal2 over the core, above the 25% minimum density (TM2.c) and well below the 70% maximum (TM2.d).

Sign-off feeds each net at these crossings, on TopMetal1 at the strap's centre (``[power] sources`` in ``signoff/khanka_dve.feed_points.toml``, written by ``flow/feed_points.py --pitch 37.8 --width 5.0 --first VDD=39.69 --first VSS=20.79`` from the routed DEF of 2.0; the 3.0 DEF gives the same points, since die and straps are those of 2.0). Drops add, so the 3% budget is split between the block and the chip's grid:

======= ============================== ======================== ==========================
net     block's drop at the crossings  block's share            chip's share
======= ============================== ======================== ==========================
``VDD`` 0.0433% (0.520 mV)             0.10% (1.2 mV)           2.90% (34.8 mV)
``VSS`` 0.0323% (0.388 mV)             0.10% (1.2 mV)           2.90% (34.8 mV)
======= ============================== ======================== ==========================

The drop is that of the testbench's workload at the typical corner (1.20 V) with ``clk`` at 148.5 MHz, at which the block draws 28.48 mW, 6,478 nJ over the workload (26.97 mW at 140 MHz in release 2.0, run 21, and 44.24 mW in release 1.3, run 18), about 0.007 mW of it leakage. The workload's energy is that of 2.0 within 0.5%, so the power grows with the clock. The activity comes from a simulation without cell delays, which leaves out glitch power. The physical design document, section Power, gives the breakdown.

The split was set on the layout of releases 1.0 to 1.3, whose drop, fed at the crossings of its own grid of this kind, was 0.0424% (0.509 mV) on ``VDD`` and 0.0385% (0.462 mV) on ``VSS`` at 44.22 mW (run 13). The block's share was a little over twice that drop, and held for up to 2.3 times that workload's current, which left room for glitch power and a heavier workload. Releases 2.0 and 3.0 keep the same shares. The chip's share covers everything from the pads to the TopMetal1 straps, including the TopMetal2 straps over the block and the TopVia2 cuts at the crossings, which are not part of the block's figure.

The chip may place its grid at another offset with the same pitch. The crossings then move along the straps by less than a pitch, which on the 1.x layout changed the block's drop by less than 0.01 mV (run 13).

Clocks
------

``clk`` enters at the centre of the south edge and must be 148.5 MHz (6.734 ns). ``cfg_clk`` enters on the west edge, is 50 MHz (20 ns) and is asynchronous to ``clk``. In scan shift both run at 25 MHz (40 ns).

The insertion delay from each clock pin to the block's registers and SRAM clock pins is:

=========== ========== ======================= ========================= ==================================
clock       corner     sign-off, mean arrival  views, earliest to latest own check, with 5% derates
=========== ========== ======================= ========================= ==================================
``clk``     slow       1.909 ns                1.723 to 1.989 ns         1.672 to 2.127 ns, skew 0.455 ns
``clk``     typical    1.207 ns
``clk``     fast       0.820 ns                0.734 to 0.830 ns
``cfg_clk`` slow       0.570 ns                0.530 to 0.539 ns         0.539 to 0.606 ns, skew 0.067 ns
``cfg_clk`` typical    0.361 ns
``cfg_clk`` fast       0.245 ns                0.226 to 0.232 ns
=========== ========== ======================= ========================= ==================================

The sign-off figure is the mean arrival at the block's port registers, from which every port budget counts. Sign-off and the own check time the block with the functional constraints, which drive the clock pin with ``sg13g2_buf_4``, so their figures include that driver's delay and the transition it gives. The own check (``make clock-check``) reads the slow SPEF of the views with the 5% derates, against limits of 2.7 ns for insertion and 0.6 ns for skew. It also holds each SRAM's ``B_CLK`` within 0.2 ns of its capture registers at nominal delay, and the widest gap is 0.146 ns (bank 3). The arrivals differ from those of 2.0 by up to 0.1 ns, so a chip that balanced its partners to the 2.0 views must balance them again to these. The views' figures are the latency arcs of the rising clock at an ideal input edge and without derates, which is why they lie earlier. No view and no own check exist for the typical corner.

The frame store and the keyer exchange data with the block on ``clk``, and the register-port host on ``cfg_clk``. The budgets hold as given only when the chip's clock reaches the partner's port registers at the block's mean arrival. The chip therefore balances the partners to that arrival at every corner, and must at least keep them within the block's own window, from the earliest to the latest latency of the views, read at the chip's clock transition and derates, at the slow and at the fast corner. A partner clocked later than the mean by d loses d of setup on its paths into the block and d of hold on its paths out of it. One clocked earlier by d loses d of hold into the block and d of setup out of it. The chip's timing with the views counts these offsets itself, since the views' arcs start at the block's clock pins.

Port budgets
------------

The block is closed against the budgets below, the time outside the block counted from the mean arrival of the port's clock at the block's registers (the sign-off mean under Clocks). Every minimum input and output delay is 0, in both modes. Each input is driven by ``sg13g2_buf_4`` and each output loaded with 20 fF, so a weaker driver or a larger load is outside the sign-off conditions. The budgets are unchanged from release 1.3.

=========================== =========== ===================== ===================== ===================
interface                   clock       input, functional     output, functional    scan shift
=========================== =========== ===================== ===================== ===================
fill port (``fs_*``)        ``clk``     3.9 ns                3.9 ns                10 ns
pixel output (``px_*``)     ``clk``     2.9 ns                2.9 ns                10 ns
``field_start``             ``clk``     2.9 ns                                      10 ns
register port (``cfg_*``)   ``cfg_clk`` 9 ns                  9 ns                  10 ns
scan chains 0 to 6          ``clk``     2.9 ns                2.9 ns                10 ns
scan chain 7                ``cfg_clk`` 9 ns                  9 ns                  10 ns
``rst_n``                   ``clk``     6.734 ns inside                             10 ns inside
``cfg_rst_n``               ``cfg_clk`` 20 ns inside                                10 ns inside
``test_mode``, ``scan_en``              held at 0                                   held at 1
``clk``, ``cfg_clk``                    periods 6.734, 20 ns                        periods 40 ns
=========================== =========== ===================== ===================== ===================

The scan ports keep a budget in functional mode, although they carry nothing there, so that the chain ends are timed in every mode. A reset input is bounded by a maximum delay inside the block from its pin, without clock latency and without a hold check, because its assertion is asynchronous and its release passes a two-flop synchronizer.

Since 2.0 ``fs_data_valid`` also drives, inside the block, the enable of the clock gate in front of the fill port's beat data register, besides its own register. The gate's clock-gating check is timed against the same 3.9 ns budget.

The views' arcs are the authority for what the chip must meet at each port. The view check (``make view-check``) compares every setup, hold, clock-to-output and latency arc of both timing views with the routed block at the same port conditions, and passes a figure within the larger of 0.5% and 5 ps. Pulse-width and period arcs, and the clock-to-output arcs of the other bound (earliest at slow, latest at fast), are in the views but not compared.

Note that the views hold setup and hold with the block's 5% OCV derates, but clock-to-output and latency without them. The chip must therefore apply its own derates to the block's delay arcs, as it does to every cell, and add none to its setup and hold arcs. The views are of functional mode, so ``test_mode`` and ``scan_en`` have no arcs, and shift is covered by the budgets above alone.

Resets and start-up
-------------------

``rst_n`` and ``cfg_rst_n`` may be asserted and released at any time, asynchronously, since each release passes a two-flop synchronizer in its own domain. Both clocks must run while either reset is asserted.

============== =========== ==================================== ==========================================
reset          domain      minimum length                       first sampling of the domain's inputs
============== =========== ==================================== ==========================================
``rst_n``      ``clk``     4 ``clk`` cycles (28.6 ns)           third rising ``clk`` edge after release
``cfg_rst_n``  ``cfg_clk`` 3 ``cfg_clk`` cycles (60 ns)         third rising ``cfg_clk`` edge after release
============== =========== ==================================== ==========================================

The two resets are independent and may be applied in either order or together. Neither reaches the other domain's registers. At power-up both are held for at least their lengths with both clocks running.

The frame store must abandon the returns of any outstanding tile request while ``rst_n`` is asserted. The fill port carries no request identifier, and a beat returned after the reset would be taken as part of the next fill. The register-port host must treat a transfer interrupted by ``cfg_rst_n`` as lost and repeat it if needed. The interface document lists the possible outcomes.

After the resets, software loads a field as follows:

1. Write each shadow register in a four-phase transfer: raise ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, hold them until ``cfg_ack`` rises, drop ``cfg_req`` and wait for ``cfg_ack`` to fall.
2. Write 1 to ``CONTROL`` bit 0, which sets ``COMMIT``.
3. Poll ``STATUS`` until ``COMMIT`` is 0. The shadow set is copied at the swap that follows the next start event on ``field_start``.

A shadow write while ``COMMIT`` is 1 is discarded and sets ``REFUSED``. The delays from a ``field_start`` edge to the swap and to the first pixel are given in the interface document, section *Coefficient sets and field start*.

Test
----

``test_mode`` and ``scan_en`` must be held at 0 in functional operation. In scan shift both are 1: ``test_mode`` opens every clock gate (58 since 2.0) and bypasses the reset synchronizers, and ``scan_en`` makes every flip-flop load from its chain. The block's constraints cover functional operation and scan shift only, and scan capture is not timed.

Shift runs both clocks at 25 MHz, and every scan port then has the 10 ns budget given under Port budgets. Chain i enters at ``scan_in[i]`` and leaves at ``scan_out[i]``, and no chain mixes the two clocks.

===== ================ ================= =========== ======
chain input            output            clock       length
===== ================ ================= =========== ======
0     ``scan_in[0]``   ``scan_out[0]``   ``clk``     490
1     ``scan_in[1]``   ``scan_out[1]``   ``clk``     490
2     ``scan_in[2]``   ``scan_out[2]``   ``clk``     491
3     ``scan_in[3]``   ``scan_out[3]``   ``clk``     490
4     ``scan_in[4]``   ``scan_out[4]``   ``clk``     491
5     ``scan_in[5]``   ``scan_out[5]``   ``clk``     490
6     ``scan_in[6]``   ``scan_out[6]``   ``clk``     491
7     ``scan_in[7]``   ``scan_out[7]``   ``cfg_clk`` 83
===== ================ ================= =========== ======

The chains hold every flip-flop of the block except the 68 spare flip-flops of 3.0, which are in no chain. The lengths are those of 2.0, but the order of the flip-flops along each chain follows the new placement, so the chip's scan patterns must be generated again for 3.0.

The SRAMs' BIST and test pins are tied inside the block (in the RTL wrapper of each SRAM), and none reaches the block's edge:

====================================================================== ============
SRAM pins, ports A and B alike                                         tied to
====================================================================== ============
``A_BIST_EN``, ``B_BIST_EN``                                           0
``A_BIST_CLK``, ``B_BIST_CLK``                                         0
``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, and the same on B      0
``A_BIST_ADDR``, ``B_BIST_ADDR`` (8 bits)                              0
``A_BIST_DIN``, ``B_BIST_DIN``, ``A_BIST_BM``, ``B_BIST_BM`` (32 bits) 0
``A_DLY``, ``B_DLY``                                                   1
====================================================================== ============

Port A only writes and port B only reads, so ``A_REN``, ``B_WEN``, ``B_DIN`` and ``B_BM`` are tied to 0, ``B_REN`` and every bit of ``A_BM`` to 1, and ``A_DOUT`` is left open.

Spare cells
-----------

The layout carries spare cells, so that a small logic change can be made in the metal and via masks alone. The flow places them after global placement with the plan rules of release 1.2, and the 3.0 layout has 936 spares and 268 tie cells in 134 clusters (2.0: 982 and 280 in 140). Their inputs are tied and their outputs open. The physical design document (section Spare cells) derives the mix, the grid and the reach.

There are two cluster types, 66 of type G and 68 of type R in 3.0, laid out as a checkerboard at a pitch of 125 um, with rows at half that pitch along the SRAM channels and extra clusters over the configuration registers and the cache controller. The plan's reach is 165 um, and ``make spare-check`` fails when a logic cell lies farther than that from every spare of some kit cell.

============ ==============================================================================================
type         spares
============ ==============================================================================================
G            2 ``inv_1``, ``buf_2``, ``nand2_1``, ``nor2_1``, ``nand3_1``, ``a21oi_1``, ``o21ai_1``
R            ``sdfrbpq_1``, ``mux2_1``, ``buf_8``, ``xor2_1``, ``xnor2_1``, ``nor3_1``
============ ==============================================================================================

The map shows the cluster points in 50 um squares, north up, with ``#`` for the SRAMs (``python3 flow/spare_table.py --plan build/flow/results/spare_plan.txt --def build/flow/results/6_final.def --map 50``). Where two points share a square the map shows one, so 126 of the 134 of 3.0 appear.

.. code-block:: text

   ............G...###############.
   .............R..###############.
   ...G..R.G..R.G.G###############.
   .....R.G..R.G...###############.
   .G.R..G.R..G.R.RGRGR.GRGR.GRGR..
   .....G.R..G.R...###############.
   ................###############.
   GR.G..R.G..R.G.G###############.
   .....R.G..R.G..R###############.
   RG.R..G.R..G.R.RRG.RGRG.RGRG.RG.
   ...............G.R..............
   ................GRGR.GRGR.GRGR..
   GR.G..R.G..R.G.G###############.
   ...............R###############.
   RG.R..G.R..G.R.R###############.
   ................###############.
   G...............GRGR.GRGR.GRGR..
   .R.G..R.G..R.G.G................
   ................###############.
   ...R..G.R..G.R.R###############.
   .......R........###############.

Each spare is named ``spare_<cluster>_<index>`` and has its kit cell as master. Each cluster's ``tie_<cluster>_lo`` and ``tie_<cluster>_hi`` drive the nets ``spare_<cluster>_lo`` and ``spare_<cluster>_hi``, which carry the spares' inputs, at most 8 each. The spares, ties and tie nets are marked do-not-touch in the database, so a repair leaves them alone. The spare table ``views/khanka_dve_spares.txt`` lists every spare and tie with its kit cell, cluster, position (origin, um) and orientation, and is written by ``make handoff`` from the routed DEF and the placement's spare plan. Every spare of 3.0 is free.

A metal-only change may rewire any spare and its cluster's tie nets, using any metal and via layer up to Metal5 inside the block, after clearing the do-not-touch marks of what it uses. It may not add, move, resize or remove a cell, fill included, since it is judged with every base layer kept. Each spare input is tied at its non-controlling level, so an input that the change leaves unused stays on its tie net. Buffering for a longer net must come from the spares' ``buf_2`` and ``buf_8``. On the 1.2 layout (run 16) a spare gate added up to 0.11 ns + 6.5 ps/um of its distance from the net at the slow corner, so a path needs about 1.28 ns of slack to take one 165 um away (physical design document, section Spare cells).

A spare flip-flop's clock is tied low, its reset inactive and its scan enable at 0, so it draws no clock power and holds an unknown value. Before it is used, a change must join its ``CLK`` to a clock leaf net of the same clock and clock gate as the registers it works with, with fewer than 8 sinks. Since 2.0 most registers of the configuration registers, the cache controller and the output stage sit behind clock gates of their own, so the change must search the leaves of the right gate. It must also join ``RESET_B`` to the reset net of those registers, and ``SCE``, ``SCD`` and ``Q`` into a scan chain of the same clock beside it. That chain then grows by one, and the table under Test changes with it. The clock tree gains one sink, and a join to a distant leaf can move that leaf's latency by tens of picoseconds, so the change must check the skew again.

Two instances
-------------

Nothing inside the block is shared between the two instances. Each has its own ports, clocks, resets, scan chains and supply pins, and the chip provides for each instance:

- ``clk`` at 148.5 MHz and ``cfg_clk`` at 50 MHz, each balanced against that instance's insertion delay (see Clocks);
- ``rst_n`` and ``cfg_rst_n``;
- a frame store on the fill port, a keyer on the pixel output, a host on the register port, and ``field_start``;
- ``test_mode``, ``scan_en`` and the eight ``scan_in`` and ``scan_out`` pins;
- a TopMetal2 grid over its 81 supply straps.

Views
-----

``make handoff`` writes the views into ``build/handoff/``:

=============================== ====================================================================
view                            use
=============================== ====================================================================
``khanka_dve.gds``              layout, with the SRAM and standard-cell layouts merged
``khanka_dve.lef``              abstract for chip placement and routing
``khanka_dve.v``                routed netlist with scan chains, clock tree and spare cells
``khanka_dve_slow.lib``         timing view at slow_1p08V_125C
``khanka_dve_fast.lib``         timing view at fast_1p32V_m40C
``khanka_dve.spef``             parasitics of the routed block at the slow corner
``khanka_dve_func.sdc``         block constraints, functional mode
``khanka_dve_shift.sdc``        block constraints, scan shift
``slice_plan.tcl``              the sites of the fold-stage and resampler slice registers
``slice_plan.rst``              each slice register at its planned site and after routing
``khanka_dve_spares.txt``       every spare and tie cell with its kit cell, cluster and position
=============================== ====================================================================

Each timing view is written in a session with its corner alone, so the fast view carries the fast clock-to-output times. The SPEF is extracted with the kit's rules, with resistance and capacitance scaled up by 12% for the slow corner, as sign-off scales its slow corner.

The LEF, the two Liberty files and the spare table are also committed in ``views/``, each with a first line that names ``make handoff``. Sign-off compares the committed copies with the ones just built, and ``make view-check`` checks the LEF and the Liberty files against the routed layout. ``views/release_2_0/khanka_dve.lef`` is the LEF of release 2.0, kept as the reference of the pin check and of the outline that the floorplan keeps.

Earlier releases
----------------

Releases 1.1 to 1.3 were changes to the routed layout of the release before, and their views and scripts stay at their release commits: 1.1 at ``4304858``, 1.2 at ``2537004`` and 1.3 at ``54b0a23``. Release 2.0 (``abc1d71``) replaced them with a new layout that has the function of 1.3, on a smaller die, and its views and scripts stay at its commit, where ``make release-1.3`` rebuilds the earlier ones. Release 3.0 keeps the 2.0 die and pins, so a chip designed with 2.0 takes it in the same slot with all masks new, the 3.0 views and ``clk`` at 148.5 MHz; a chip designed with 1.0 to 1.3 takes it as it would take 2.0.

Pins
----

The tables below are generated by ``flow/pin_table.py`` from the routed DEF, with the LEF for the outline (``python3 flow/pin_table.py --def build/flow/results/6_final.def --lef build/handoff/khanka_dve.lef``), on the layout of run 21.

.. generated by flow/pin_table.py from the routed DEF and the LEF; do not edit

The die is 1560.12 x 1047.06 um with its origin at the south-west corner. Its 220 signal pins lie on the edges (84 on the north, 34 on the east, 20 on the south, 82 on the west). The position is the pin centre in um, along x on the north and south edges and along y on the east and west edges.

=====  ====================  =========  ======  ========
edge   pin                   direction  layer   position
=====  ====================  =========  ======  ========
north  ``fs_req_valid``      output     Metal2  610.56
north  ``fs_req_tile_y[7]``  output     Metal2  611.52
north  ``fs_req_tile_y[6]``  output     Metal2  612.48
north  ``fs_req_tile_y[5]``  output     Metal2  613.44
north  ``fs_req_tile_y[4]``  output     Metal2  614.40
north  ``fs_req_tile_y[3]``  output     Metal2  615.36
north  ``fs_req_tile_y[2]``  output     Metal2  616.32
north  ``fs_req_tile_y[1]``  output     Metal2  617.28
north  ``fs_req_tile_y[0]``  output     Metal2  618.24
north  ``fs_req_tile_x[7]``  output     Metal2  619.20
north  ``fs_req_tile_x[6]``  output     Metal2  620.16
north  ``fs_req_tile_x[5]``  output     Metal2  621.12
north  ``fs_req_tile_x[4]``  output     Metal2  622.08
north  ``fs_req_tile_x[3]``  output     Metal2  623.04
north  ``fs_req_tile_x[2]``  output     Metal2  624.00
north  ``fs_req_tile_x[1]``  output     Metal2  624.96
north  ``fs_req_tile_x[0]``  output     Metal2  625.92
north  ``fs_req_ready``      input      Metal2  626.88
north  ``fs_data_valid``     input      Metal2  627.84
north  ``fs_data_ready``     output     Metal2  628.80
north  ``fs_data[9]``        input      Metal2  629.76
north  ``fs_data[8]``        input      Metal2  630.72
north  ``fs_data[7]``        input      Metal2  631.68
north  ``fs_data[6]``        input      Metal2  632.64
north  ``fs_data[63]``       input      Metal2  633.60
north  ``fs_data[62]``       input      Metal2  634.56
north  ``fs_data[61]``       input      Metal2  635.52
north  ``fs_data[60]``       input      Metal2  636.48
north  ``fs_data[5]``        input      Metal2  637.44
north  ``fs_data[59]``       input      Metal2  638.40
north  ``fs_data[58]``       input      Metal2  639.36
north  ``fs_data[57]``       input      Metal2  640.32
north  ``fs_data[56]``       input      Metal2  641.28
north  ``fs_data[55]``       input      Metal2  642.24
north  ``fs_data[54]``       input      Metal2  643.20
north  ``fs_data[53]``       input      Metal2  644.16
north  ``fs_data[52]``       input      Metal2  645.12
north  ``fs_data[51]``       input      Metal2  646.08
north  ``fs_data[50]``       input      Metal2  647.04
north  ``fs_data[4]``        input      Metal2  648.00
north  ``fs_data[49]``       input      Metal2  648.96
north  ``fs_data[48]``       input      Metal2  649.92
north  ``fs_data[47]``       input      Metal2  650.88
north  ``fs_data[46]``       input      Metal2  651.84
north  ``fs_data[45]``       input      Metal2  652.80
north  ``fs_data[44]``       input      Metal2  653.76
north  ``fs_data[43]``       input      Metal2  654.72
north  ``fs_data[42]``       input      Metal2  655.68
north  ``fs_data[41]``       input      Metal2  656.64
north  ``fs_data[40]``       input      Metal2  657.60
north  ``fs_data[3]``        input      Metal2  658.56
north  ``fs_data[39]``       input      Metal2  659.52
north  ``fs_data[38]``       input      Metal2  660.48
north  ``fs_data[37]``       input      Metal2  661.44
north  ``fs_data[36]``       input      Metal2  662.40
north  ``fs_data[35]``       input      Metal2  663.36
north  ``fs_data[34]``       input      Metal2  664.32
north  ``fs_data[33]``       input      Metal2  665.28
north  ``fs_data[32]``       input      Metal2  666.24
north  ``fs_data[31]``       input      Metal2  667.20
north  ``fs_data[30]``       input      Metal2  668.16
north  ``fs_data[2]``        input      Metal2  669.12
north  ``fs_data[29]``       input      Metal2  670.08
north  ``fs_data[28]``       input      Metal2  671.04
north  ``fs_data[27]``       input      Metal2  672.00
north  ``fs_data[26]``       input      Metal2  672.96
north  ``fs_data[25]``       input      Metal2  673.92
north  ``fs_data[24]``       input      Metal2  674.88
north  ``fs_data[23]``       input      Metal2  675.84
north  ``fs_data[22]``       input      Metal2  676.80
north  ``fs_data[21]``       input      Metal2  677.76
north  ``fs_data[20]``       input      Metal2  678.72
north  ``fs_data[1]``        input      Metal2  679.68
north  ``fs_data[0]``        input      Metal2  680.64
north  ``fs_data[19]``       input      Metal2  681.60
north  ``fs_data[18]``       input      Metal2  682.56
north  ``fs_data[17]``       input      Metal2  683.52
north  ``fs_data[16]``       input      Metal2  684.48
north  ``fs_data[15]``       input      Metal2  685.44
north  ``fs_data[14]``       input      Metal2  686.40
north  ``fs_data[13]``       input      Metal2  687.36
north  ``fs_data[12]``       input      Metal2  688.32
north  ``fs_data[11]``       input      Metal2  689.28
north  ``fs_data[10]``       input      Metal2  690.24
east   ``px_data[22]``       output     Metal3  425.46
east   ``px_data[29]``       output     Metal3  430.50
east   ``px_data[24]``       output     Metal3  437.22
east   ``px_data[26]``       output     Metal3  438.06
east   ``px_data[25]``       output     Metal3  445.62
east   ``px_data[27]``       output     Metal3  453.18
east   ``px_ready``          input      Metal3  463.26
east   ``px_field_end``      output     Metal3  464.10
east   ``px_valid``          output     Metal3  464.94
east   ``px_data[28]``       output     Metal3  469.14
east   ``px_data[23]``       output     Metal3  477.54
east   ``px_data[7]``        output     Metal3  490.14
east   ``px_line_end``       output     Metal3  491.82
east   ``px_data[6]``        output     Metal3  499.38
east   ``px_data[9]``        output     Metal3  507.78
east   ``px_data[4]``        output     Metal3  515.34
east   ``px_data[1]``        output     Metal3  517.86
east   ``px_data[0]``        output     Metal3  522.90
east   ``px_data[20]``       output     Metal3  530.46
east   ``px_data[2]``        output     Metal3  540.54
east   ``px_data[17]``       output     Metal3  544.74
east   ``px_data[12]``       output     Metal3  552.30
east   ``px_data[21]``       output     Metal3  558.60
east   ``px_data[14]``       output     Metal3  564.48
east   ``px_data[15]``       output     Metal3  570.36
east   ``px_data[5]``        output     Metal3  575.40
east   ``px_data[13]``       output     Metal3  581.28
east   ``px_data[16]``       output     Metal3  591.36
east   ``px_data[10]``       output     Metal3  594.72
east   ``px_data[18]``       output     Metal3  604.80
east   ``px_data[11]``       output     Metal3  606.48
east   ``px_data[8]``        output     Metal3  614.88
east   ``px_data[3]``        output     Metal3  616.56
east   ``px_data[19]``       output     Metal3  622.44
south  ``scan_in[0]``        input      Metal2  380.64
south  ``scan_out[0]``       output     Metal2  381.60
south  ``scan_in[1]``        input      Metal2  382.56
south  ``scan_in[7]``        input      Metal2  383.52
south  ``scan_out[1]``       output     Metal2  395.04
south  ``scan_in[2]``        input      Metal2  486.24
south  ``scan_out[2]``       output     Metal2  505.44
south  ``scan_in[3]``        input      Metal2  585.12
south  ``scan_out[3]``       output     Metal2  646.56
south  ``scan_in[4]``        input      Metal2  668.64
south  ``scan_out[7]``       output     Metal2  670.56
south  ``scan_en``           input      Metal2  671.52
south  ``scan_out[4]``       output     Metal2  728.16
south  ``test_mode``         input      Metal2  755.04
south  ``scan_out[5]``       output     Metal2  756.00
south  ``scan_in[5]``        input      Metal2  756.96
south  ``rst_n``             input      Metal2  757.92
south  ``scan_in[6]``        input      Metal2  758.88
south  ``scan_out[6]``       output     Metal2  759.84
south  ``clk``               input      Metal2  780.00
west   ``cfg_ack``           output     Metal3  489.72
west   ``cfg_addr[0]``       input      Metal3  490.56
west   ``cfg_addr[10]``      input      Metal3  491.40
west   ``cfg_addr[11]``      input      Metal3  492.24
west   ``cfg_addr[1]``       input      Metal3  493.08
west   ``cfg_addr[2]``       input      Metal3  493.92
west   ``cfg_addr[3]``       input      Metal3  494.76
west   ``cfg_addr[4]``       input      Metal3  495.60
west   ``cfg_addr[5]``       input      Metal3  496.44
west   ``cfg_addr[6]``       input      Metal3  497.28
west   ``cfg_addr[7]``       input      Metal3  498.12
west   ``cfg_addr[8]``       input      Metal3  498.96
west   ``cfg_addr[9]``       input      Metal3  499.80
west   ``cfg_clk``           input      Metal3  500.64
west   ``cfg_rdata[0]``      output     Metal3  501.48
west   ``cfg_rdata[10]``     output     Metal3  502.32
west   ``cfg_rdata[11]``     output     Metal3  503.16
west   ``cfg_rdata[12]``     output     Metal3  504.00
west   ``cfg_rdata[13]``     output     Metal3  504.84
west   ``cfg_rdata[14]``     output     Metal3  505.68
west   ``cfg_rdata[15]``     output     Metal3  506.52
west   ``cfg_rdata[16]``     output     Metal3  507.36
west   ``cfg_rdata[17]``     output     Metal3  508.20
west   ``cfg_rdata[18]``     output     Metal3  509.04
west   ``cfg_rdata[19]``     output     Metal3  509.88
west   ``cfg_rdata[1]``      output     Metal3  510.72
west   ``cfg_rdata[20]``     output     Metal3  511.56
west   ``cfg_rdata[21]``     output     Metal3  512.40
west   ``cfg_rdata[22]``     output     Metal3  513.24
west   ``cfg_rdata[23]``     output     Metal3  514.08
west   ``cfg_rdata[24]``     output     Metal3  514.92
west   ``cfg_rdata[25]``     output     Metal3  515.76
west   ``cfg_rdata[26]``     output     Metal3  516.60
west   ``cfg_rdata[27]``     output     Metal3  517.44
west   ``cfg_rdata[28]``     output     Metal3  518.28
west   ``cfg_rdata[29]``     output     Metal3  519.12
west   ``cfg_rdata[2]``      output     Metal3  519.96
west   ``cfg_rdata[30]``     output     Metal3  520.38
west   ``cfg_rdata[31]``     output     Metal3  521.64
west   ``cfg_rdata[3]``      output     Metal3  522.48
west   ``cfg_rdata[4]``      output     Metal3  523.32
west   ``cfg_rdata[5]``      output     Metal3  524.16
west   ``cfg_rdata[6]``      output     Metal3  525.00
west   ``cfg_rdata[7]``      output     Metal3  525.84
west   ``cfg_rdata[8]``      output     Metal3  526.68
west   ``cfg_rdata[9]``      output     Metal3  527.52
west   ``cfg_req``           input      Metal3  528.36
west   ``cfg_rst_n``         input      Metal3  529.20
west   ``cfg_wdata[0]``      input      Metal3  529.62
west   ``cfg_wdata[10]``     input      Metal3  530.88
west   ``cfg_wdata[11]``     input      Metal3  531.72
west   ``cfg_wdata[12]``     input      Metal3  532.56
west   ``cfg_wdata[13]``     input      Metal3  533.40
west   ``cfg_wdata[14]``     input      Metal3  534.24
west   ``cfg_wdata[15]``     input      Metal3  534.66
west   ``cfg_wdata[16]``     input      Metal3  535.92
west   ``cfg_wdata[17]``     input      Metal3  536.76
west   ``cfg_wdata[18]``     input      Metal3  537.60
west   ``cfg_wdata[19]``     input      Metal3  538.44
west   ``cfg_wdata[1]``      input      Metal3  539.28
west   ``cfg_wdata[20]``     input      Metal3  540.12
west   ``cfg_wdata[21]``     input      Metal3  540.96
west   ``cfg_wdata[22]``     input      Metal3  541.38
west   ``cfg_wdata[23]``     input      Metal3  542.64
west   ``cfg_wdata[24]``     input      Metal3  543.48
west   ``cfg_wdata[25]``     input      Metal3  543.90
west   ``cfg_wdata[26]``     input      Metal3  545.16
west   ``cfg_wdata[27]``     input      Metal3  546.00
west   ``cfg_wdata[28]``     input      Metal3  546.84
west   ``cfg_wdata[29]``     input      Metal3  547.68
west   ``cfg_wdata[2]``      input      Metal3  548.52
west   ``cfg_wdata[30]``     input      Metal3  549.36
west   ``cfg_wdata[31]``     input      Metal3  550.20
west   ``cfg_wdata[3]``      input      Metal3  550.62
west   ``cfg_wdata[4]``      input      Metal3  551.88
west   ``cfg_wdata[5]``      input      Metal3  552.72
west   ``cfg_wdata[6]``      input      Metal3  553.14
west   ``cfg_wdata[7]``      input      Metal3  554.40
west   ``cfg_wdata[8]``      input      Metal3  555.24
west   ``cfg_wdata[9]``      input      Metal3  555.66
west   ``cfg_write``         input      Metal3  556.92
west   ``field_start``       input      Metal3  557.76
=====  ====================  =========  ======  ========

The supply pins are straps across the block. The first and last give the centre of the outermost straps in um, along x for vertical straps and along y for horizontal ones.

=======  ======  =========  ========  =====  =====  =====  =====  =======
pin      use     layer      straps    count  width  pitch  first  last
=======  ======  =========  ========  =====  =====  =====  =====  =======
``VDD``  power   TopMetal1  vertical  40     2.20   37.80  44.02  1518.22
``VSS``  ground  TopMetal1  vertical  41     2.20   37.80  25.12  1537.12
=======  ======  =========  ========  =====  =====  =====  =====  =======
