Integration notes
=================

``khanka_dve`` is delivered as a hardened block, and the chip places two instances of it, one for each DVE channel. It is one flat level with four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` SRAMs, its own power grid up to TopMetal1 and signal routing on Metal2 to Metal5. Metal1 and TopMetal1 carry only the supply grid, and TopMetal2 above the block is free for the chip.

The figures below are from run 11 in ``runs/``, *Whole sign-off with the changed lock*: the whole sign-off of the routed layout, the project's own checks on the same layout and the hand-off views written from it.

Outline
-------

============================ ====================================================================
item                         value
============================ ====================================================================
die                          1,583.64 x 1,062.18 um, origin at the south-west corner
core (cell rows)             1,560.48 x 1,039.50 um, from (11.52, 11.34) to (1,572.00, 1,050.84) um
signal pins                  220 on the die edge: 84 north and 20 south on Metal2, 34 east and 82 west on Metal3
supply pins                  ``VDD`` and ``VSS``, vertical straps on TopMetal1 (see Power)
obstructed layers            Metal1 to TopMetal1
free for the chip            TopMetal2
============================ ====================================================================

The fill port is on the north edge west of the SRAM column, the pixel output on the east edge, the register port and ``field_start`` on the west edge, and ``clk``, ``rst_n`` and the test pins on the south edge. Every pin, with its layer and position, is listed in the section Pins at the end.

Power
-----

The block's supply pins are 41 ``VDD`` and 41 ``VSS`` straps on TopMetal1, vertical, 2.2 um wide and alternating at a pitch of 37.8 um per net. The first ``VSS`` strap is centred at x = 25.12 um and the first ``VDD`` strap at x = 44.02 um, and the straps run from about y = 10.7 to 1,051.5 um. The chip feeds them from a grid of horizontal TopMetal2 straps, which joins a TopMetal1 strap of its own net at every crossing, and nowhere else.

The grid below is the one the block's drop was analysed with. Positions are in the block's coordinates.

================================ ==============================================================
item                             value
================================ ==============================================================
direction                        horizontal, across the TopMetal1 straps
width                            5.0 um
pitch                            37.8 um per net, ``VSS`` and ``VDD`` alternating 18.9 um apart
first ``VSS`` strap              centred at y = 20.79 um, 28 straps up to y = 1,041.39 um
first ``VDD`` strap              centred at y = 39.69 um, 27 straps up to y = 1,022.49 um
vias at each crossing            two TopVia2 cuts, one above the other
crossings                        1,107 on ``VDD``, 1,148 on ``VSS``
TopMetal2 density over the block 26.5%
================================ ==============================================================

The width is the largest that keeps the normal TopMetal2 space of 2.0 um (TM2.b), since a line wider than 5.0 um must keep 5.0 um from a neighbour that runs beside it for more than 50 um (TM2.bR). A TopVia2 cut is 0.9 um square and needs 0.5 um of metal around it on both layers (TV2.a, TV2.c, TV2.d). The 2.2 um TopMetal1 strap therefore takes one cut across its width (1.9 um), and the 5.0 um TopMetal2 strap takes two along its width at the 1.06 um space (3.86 um, TV2.b). The pitch repeats that of the TopMetal1 straps, so each net's grid has square cells and no point of a strap lies more than 18.9 um from a crossing, except at the straps' ends (at most 29 um on ``VDD``). The 55 straps at 18.9 um fill the core height of 1,039.5 um exactly, so the lowest and highest lie 9.45 um inside the core. Together they cover 26.5% of TopMetal2 over the block, above the 25% minimum density (TM2.c) and well below the 70% maximum (TM2.d).

Sign-off feeds each net at these crossings, on TopMetal1 at the strap's centre (``[power] sources`` in the sign-off configuration, written by ``flow/feed_points.py`` from the routed DEF). The drops below are from run 13 in ``runs/``, *Static drop at the chip's feed points*:

======= ============================== ====================== ================================
net     straps fed along their length  fed at the crossings   worst point at the crossings
======= ============================== ====================== ================================
``VDD`` 0.0424% (0.509 mV)             0.0424% (0.509 mV)     (391.7, 453.2) um
``VSS`` 0.0381% (0.457 mV)             0.0385% (0.462 mV)     (391.7, 450.1) um
======= ============================== ====================== ================================

Both worst points are at the root inverter of a clock tree in fold stage 1 (``clkbuf_0_u_fold_unit_gen_stage_1__u_stage__00001_``), and were the same with the straps fed along their length, so their drop lies in the rails and stacks below TopMetal1. The straps between crossings add at most 5 uV to any pin. The power of 44.22 mW is that of the testbench's workload at the typical corner (1.20 V), with activity from a simulation without cell delays, which leaves out glitch power.

Drops add, so the 3% budget is split between the block and the chip's grid:

======= ====================== ======================== ==========================
net     block's drop           block's share            chip's share
======= ====================== ======================== ==========================
``VDD`` 0.0424% (0.509 mV)     0.10% (1.2 mV)           2.90% (34.8 mV)
``VSS`` 0.0385% (0.462 mV)     0.10% (1.2 mV)           2.90% (34.8 mV)
======= ====================== ======================== ==========================

The block's share is a little over twice its drop. A static drop scales with the current, so the share holds for up to 2.3 times the workload's current, which leaves room for glitch power and a heavier workload. The chip's share covers everything from the pads to the TopMetal1 straps, including the TopMetal2 straps over the block and the TopVia2 cuts at the crossings, which are not part of the block's figure.

The chip may place its grid at another offset with the same pitch. The crossings then move along the straps by less than a pitch, which by the estimate in run 13 changes the block's drop by less than 0.01 mV.

Clocks
------

``clk`` enters at the centre of the south edge and must be 140 MHz (7.1428 ns). ``cfg_clk`` enters on the west edge, is 50 MHz (20 ns) and is asynchronous to ``clk``. In scan shift both run at 25 MHz (40 ns).

The insertion delay from each clock pin to the block's registers and SRAM clock pins was:

=========== ========== ======================= ========================= ==================================
clock       corner     sign-off, mean arrival  views, earliest to latest own check, with 5% derates
=========== ========== ======================= ========================= ==================================
``clk``     slow       2.123 ns                1.871 to 2.184 ns         1.813 to 2.332 ns, skew 0.519 ns
``clk``     typical    1.309 ns
``clk``     fast       0.867 ns                0.754 to 0.874 ns
``cfg_clk`` slow       0.395 ns                0.356 to 0.363 ns         0.372 to 0.419 ns, skew 0.047 ns
``cfg_clk`` typical    0.256 ns
``cfg_clk`` fast       0.178 ns                0.161 to 0.165 ns
=========== ========== ======================= ========================= ==================================

The sign-off figure is the mean arrival at the block's port registers (136 on ``clk``, 79 on ``cfg_clk``), from which every port budget counts, and each port register lies within 0.061 ns of it at every corner. Sign-off and the own check time the block with the functional constraints, which drive the clock pin with ``sg13g2_buf_4``, so their figures include that driver's delay and the transition it gives. The own check (``clock-check``) reads the slow SPEF with the 5% derates, against limits of 2.7 ns for insertion and 0.6 ns for skew. The views' figures are the latency arcs of the rising clock at an ideal input edge and without derates, which is why they lie earlier (for ``cfg_clk`` at the slow corner, the sign-off mean lies above the whole ideal-edge range). No view and no own check exist for the typical corner.

The frame store and the keyer exchange data with the block on ``clk``, and the register-port host on ``cfg_clk``. The budgets hold as given only when the chip's clock reaches the partner's port registers at the block's mean arrival. The chip therefore balances the partners to that arrival at every corner, and must at least keep them within the block's own window, from the earliest to the latest latency of the views, read at the chip's clock transition and derates, at the slow and at the fast corner. A partner clocked later than the mean by d loses d of setup on its paths into the block and d of hold on its paths out of it. One clocked earlier by d loses d of hold into the block and d of setup out of it. The chip's timing with the views counts these offsets itself, since the views' arcs start at the block's clock pins.

Port budgets
------------

The block was closed against the budgets below, the time outside the block counted from the mean arrival of the port's clock at the block's registers (the sign-off mean under Clocks). Every minimum input and output delay is 0, in both modes. Each input was driven by ``sg13g2_buf_4`` and each output loaded with 20 fF, so a weaker driver or a larger load is outside the sign-off conditions.

=========================== =========== ===================== ===================== ===================
interface                   clock       input, functional     output, functional    scan shift
=========================== =========== ===================== ===================== ===================
fill port (``fs_*``)        ``clk``     3.9 ns                3.9 ns                10 ns
pixel output (``px_*``)     ``clk``     2.9 ns                2.9 ns                10 ns
``field_start``             ``clk``     2.9 ns                                      10 ns
register port (``cfg_*``)   ``cfg_clk`` 9 ns                  9 ns                  10 ns
scan chains 0 to 6          ``clk``     2.9 ns                2.9 ns                10 ns
scan chain 7                ``cfg_clk`` 9 ns                  9 ns                  10 ns
``rst_n``                   ``clk``     7.1428 ns inside                            10 ns inside
``cfg_rst_n``               ``cfg_clk`` 20 ns inside                                10 ns inside
``test_mode``, ``scan_en``              held at 0                                   held at 1
``clk``, ``cfg_clk``                    periods 7.1428, 20 ns                       periods 40 ns
=========================== =========== ===================== ===================== ===================

The scan ports keep a budget in functional mode, although they carry nothing there, so that the chain ends are timed in every mode. A reset input is bounded by a maximum delay inside the block from its pin, without clock latency and without a hold check, because its assertion is asynchronous and its release passes a two-flop synchronizer.

The views' arcs are the authority for what the chip must meet at each port. The view check (``make view-check``) compares every setup, hold, clock-to-output and latency arc of both timing views with the routed block at the same port conditions, and passes a figure within the larger of 0.5% and 5 ps. In run 11 it compared 682 figures at each of the slow and the fast corner, and the widest difference was 2.1 ps. Pulse-width and period arcs, and the clock-to-output arcs of the other bound (earliest at slow, latest at fast), are in the views but not compared.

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

``test_mode`` and ``scan_en`` must be held at 0 in functional operation. In scan shift both are 1: ``test_mode`` opens every clock gate and bypasses the reset synchronizers, and ``scan_en`` makes every flip-flop load from its chain. The block's constraints cover functional operation and scan shift only, and scan capture is not timed.

Shift runs both clocks at 25 MHz, and every scan port then has the 10 ns budget given under Port budgets. Chain i enters at ``scan_in[i]`` and leaves at ``scan_out[i]``, and no chain mixes the two clocks.

========= ================ ================= =========== ============= ==========================
chain     input            output            clock       release 1.0   releases 1.1, 1.2 and 1.3
========= ================ ================= =========== ============= ==========================
0 to 4    ``scan_in[i]``   ``scan_out[i]``   ``clk``     485 each      485 each
5         ``scan_in[5]``   ``scan_out[5]``   ``clk``     485           486
6         ``scan_in[6]``   ``scan_out[6]``   ``clk``     486           486
7         ``scan_in[7]``   ``scan_out[7]``   ``cfg_clk`` 83            83
========= ================ ================= =========== ============= ==========================

Release 1.1 adds the ``OVERRUN`` flip-flop to chain 5, after ``START_PENDING``. The spare flip-flops of release 1.2 are in no chain, and release 1.3 uses none.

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

Release 1.2 adds 966 spare cells and 276 tie cells in 138 clusters to the routed layout of 1.1, so that a small logic change can be made in the metal and via masks alone. The spares are in free sites between the cells of 1.1, none of which moved, and their inputs are tied. The physical design document (section Spare cells) derives the mix, the grid and the reach.

There are two cluster types, 69 of each, laid out as a checkerboard at a pitch of 125 um, with rows at half that pitch along the SRAM channels and extra clusters over the configuration registers and the cache controller. Every logic cell lies within 156 um (Manhattan) of a spare of every kit cell, inside the plan's reach of 165 um (run 16).

============ ==============================================================================================
type         spares
============ ==============================================================================================
G            2 ``inv_1``, ``buf_2``, ``nand2_1``, ``nor2_1``, ``nand3_1``, ``a21oi_1``, ``o21ai_1``
R            ``sdfrbpq_1``, ``mux2_1``, ``buf_8``, ``xor2_1``, ``xnor2_1``, ``nor3_1``
============ ==============================================================================================

The map shows the cluster points in 50 um squares, north up, with ``#`` for the SRAMs (``flow/spare_table.py --map 50``):

.. code-block:: text

   ................###############.
   ...............R###############.
   .........R.G....###############.
   ...G..R.G..R.G..G##############.
   ................GRG.RGRG.RGRG.R.
   .G.R..G.R..G.R..R...............
   R...............###############.
   G...............###############.
   .R.G..R.G..R.G..G##############.
   ...............R.G..............
   RG.R..G.R..G.R..RRGRG.RGRG.RGRG.
   ...............G.R..............
   ................GRG.RGRG.RGRG.R.
   .R.G..R.G..R.G..G##############.
   .....R.G..R.G...###############.
   .G.R..G.R..G.R..R##############.
   .....G.R..G.R...###############.
   G...............GRG.RGRG.RGRG.R.
   .R.G..R.G..R.G..G...............
   .....R.G..R.G...###############.
   ...R..G.R..R.R..R##############.
   .......R.G...G..###############.

Each spare is named ``spare_<cluster>_<index>`` and has its kit cell as master. Each cluster's ``tie_<cluster>_lo`` and ``tie_<cluster>_hi`` drive the nets ``spare_<cluster>_lo`` and ``spare_<cluster>_hi``, which carry the spares' inputs, at most 8 each. Outputs are open. The spares, ties and tie nets are marked do-not-touch in the database, so a repair leaves them alone. ``views/spare_cells/khanka_dve_spares.txt`` lists every spare and tie with its kit cell, cluster, position (origin, um) and orientation, and is written by ``make spare-handoff``.

A metal-only change may rewire any spare and its cluster's tie nets, using any metal and via layer up to Metal5 inside the block, after clearing the do-not-touch marks of what it uses. It may not add, move, resize or remove a cell, fill included, since it is judged with every base layer kept. Each spare input is tied at its non-controlling level, so an input that the change leaves unused stays on its tie net. Buffering for a longer net must come from the spares' ``buf_2`` and ``buf_8``. A spare gate adds up to 0.11 ns + 6.5 ps/um of its distance from the net at the slow corner, so a path needs 1.28 ns of slack to take one 165 um away (physical design document, section Spare cells).

A spare flip-flop's clock is tied low, its reset inactive and its scan enable at 0, so it draws no clock power and holds an unknown value. Before it is used, a change must join its ``CLK`` to a clock leaf net of the same clock and clock gate as the registers it works with, with fewer than 8 sinks (on the free-running ``clk``, 237 of the 276 leaf nets have room, the nearest a median 55 um from an R cluster), its ``RESET_B`` to the reset net of those registers, and its ``SCE``, ``SCD`` and ``Q`` into a scan chain of the same clock beside it. That chain then grows by one, and the table under Test changes with it. The clock tree gains one sink, and a join to a distant leaf can move that leaf's latency by tens of picoseconds, so the change must check the skew again.

Metal-only change of release 1.3
--------------------------------

Release 1.3 is the first change made with the spares. For software, a start event in the cycle of a swap now sets ``OVERRUN`` too, so a field that waits behind the new one always shows in ``STATUS``, and ``ID`` reads 0x4B44_5603 (interface document, sections Registers and Coefficient sets and field start). Nothing else that software sees changes.

For the chip, 1.3 differs from 1.2 in five masks: Metal1, Via1, Metal2, Via2 and Metal3. Every base layer, Via3, Metal4, Via4, Metal5 and the top metals with their vias are those of 1.2, and so are the ports, pins, outline, supply straps, scan chains and clock insertion; the sign-off configuration of 1.3 holds all of these with ``[frozen]``. A chip that has taped out 1.2 takes 1.3 with new masks for those five layers alone.

The change takes three spares of cluster c064, ``spare_c064_00`` (``inv_1``), ``spare_c064_03`` (``nand2_1``) and ``spare_c064_05`` (``nand3_1``), and leaves the other 963 spares as 1.2 placed them. ``views/overrun_swap/khanka_dve_spares.txt`` marks each used spare with the net that it drives and that net's loads, and every other spare as free. A later change takes its spares from the free ones. With these three gone, one logic cell lies beyond the plan's reach of 165 um from a free ``nand2_1`` (169.4 um) and four from a free ``nand3_1`` (the farthest 174.7 um): the capture register ``u_tile_ram.capture_bank3[7]`` for both, and for the ``nand3_1`` also a hold buffer, a repair buffer and a clock leaf buffer beside it, at the east end of SRAM bank 3. For every other kit cell the free spares still reach every logic cell within 156 um (``make metal-spare-check``, run 18 in ``runs/``).

Two instances
-------------

Nothing inside the block is shared between the two instances. Each has its own ports, clocks, resets, scan chains and supply pins, and the chip provides for each instance:

- ``clk`` at 140 MHz and ``cfg_clk`` at 50 MHz, each balanced against that instance's insertion delay (see Clocks);
- ``rst_n`` and ``cfg_rst_n``;
- a frame store on the fill port, a keyer on the pixel output, a host on the register port, and ``field_start``;
- ``test_mode``, ``scan_en`` and the eight ``scan_in`` and ``scan_out`` pins;
- a TopMetal2 grid over its 82 supply straps.

Views
-----

``make handoff`` writes the views into ``build/handoff/``:

=============================== ====================================================================
view                            use
=============================== ====================================================================
``khanka_dve.gds``              layout, with the SRAM and standard-cell layouts merged
``khanka_dve.lef``              abstract for chip placement and routing
``khanka_dve.v``                routed netlist with scan chains and clock tree
``khanka_dve_slow.lib``         timing view at slow_1p08V_125C
``khanka_dve_fast.lib``         timing view at fast_1p32V_m40C
``khanka_dve.spef``             parasitics of the routed block at the slow corner
``khanka_dve_func.sdc``         block constraints, functional mode
``khanka_dve_shift.sdc``        block constraints, scan shift
``slice_plan.tcl``              the sites of the fold-stage and resampler slice registers
``slice_plan.rst``              each slice register at its planned site and after routing
=============================== ====================================================================

Each timing view is written in a session with that corner alone, so the fast view carries the fast clock-to-output times. The SPEF is extracted with the kit's rules, with resistance and capacitance scaled up by 12% for the slow corner, as sign-off scales its slow corner.

The LEF and the two Liberty files are also committed in ``views/``, with a first line that names ``make handoff``. Sign-off compares the committed copies with the ones just built, and ``make view-check`` checks them against the routed layout. In run 11 the committed copies equalled the ones built, and the view check passed.

Release 1.1 has the same set of views, written by ``make eco-handoff`` into ``build/eco/field_overrun/handoff/`` from the ECO's layout. Its LEF and Liberty files are committed in ``views/field_overrun/`` and compared by the release 1.1 sign-off configuration, and ``make eco-view-check`` checks them against the ECO's layout. Pins, outline, supply straps and clock insertion are those of release 1.0, so a chip built for 1.0 takes 1.1 in its place. The LEF differs from 1.0's only in the obstructions round the new cells and wires, and the timing views are written again from the ECO's parasitics.

Release 1.2 has the views of 1.1 and the spare table, written by ``make spare-handoff`` into ``build/eco/spare_cells/handoff/``. Its LEF, Liberty files and spare table are committed in ``views/spare_cells/`` and compared by the release 1.2 sign-off configuration, and ``make spare-view-check`` checks the LEF and Liberty against the layout. Pins, outline, supply straps and clock insertion are those of 1.1, so 1.2 takes the place of 1.1 in the chip.

Pins
----

The tables below are generated by ``flow/pin_table.py`` from the routed DEF, with the LEF for the outline (``python3 flow/pin_table.py --def build/flow/results/6_final.def --lef build/handoff/khanka_dve.lef``), on the layout of run 11.

.. generated by flow/pin_table.py from the routed DEF and the LEF; do not edit

The die is 1583.64 x 1062.18 um with its origin at the south-west corner. Its 220 signal pins lie on the edges (84 on the north, 34 on the east, 20 on the south, 82 on the west). The position is the pin centre in um, along x on the north and south edges and along y on the east and west edges.

=====  ====================  =========  ======  ========
edge   pin                   direction  layer   position
=====  ====================  =========  ======  ========
north  ``fs_req_valid``      output     Metal2  738.72
north  ``fs_req_tile_y[7]``  output     Metal2  739.68
north  ``fs_req_tile_y[6]``  output     Metal2  740.64
north  ``fs_req_tile_y[5]``  output     Metal2  741.60
north  ``fs_req_tile_y[4]``  output     Metal2  742.56
north  ``fs_req_tile_y[3]``  output     Metal2  743.52
north  ``fs_req_tile_y[2]``  output     Metal2  744.48
north  ``fs_req_tile_y[1]``  output     Metal2  745.44
north  ``fs_req_tile_y[0]``  output     Metal2  746.40
north  ``fs_req_tile_x[7]``  output     Metal2  747.36
north  ``fs_req_tile_x[6]``  output     Metal2  748.32
north  ``fs_req_tile_x[5]``  output     Metal2  749.28
north  ``fs_req_tile_x[4]``  output     Metal2  750.24
north  ``fs_req_tile_x[3]``  output     Metal2  751.20
north  ``fs_req_tile_x[2]``  output     Metal2  752.16
north  ``fs_req_tile_x[1]``  output     Metal2  753.12
north  ``fs_req_tile_x[0]``  output     Metal2  754.08
north  ``fs_req_ready``      input      Metal2  755.04
north  ``fs_data_valid``     input      Metal2  756.00
north  ``fs_data_ready``     output     Metal2  756.96
north  ``fs_data[9]``        input      Metal2  757.92
north  ``fs_data[8]``        input      Metal2  758.88
north  ``fs_data[7]``        input      Metal2  759.84
north  ``fs_data[6]``        input      Metal2  760.80
north  ``fs_data[63]``       input      Metal2  761.76
north  ``fs_data[62]``       input      Metal2  762.72
north  ``fs_data[61]``       input      Metal2  763.68
north  ``fs_data[60]``       input      Metal2  764.64
north  ``fs_data[5]``        input      Metal2  765.60
north  ``fs_data[59]``       input      Metal2  766.56
north  ``fs_data[58]``       input      Metal2  767.52
north  ``fs_data[57]``       input      Metal2  768.48
north  ``fs_data[56]``       input      Metal2  769.44
north  ``fs_data[55]``       input      Metal2  770.40
north  ``fs_data[54]``       input      Metal2  771.36
north  ``fs_data[53]``       input      Metal2  772.32
north  ``fs_data[52]``       input      Metal2  773.28
north  ``fs_data[51]``       input      Metal2  774.24
north  ``fs_data[50]``       input      Metal2  775.20
north  ``fs_data[4]``        input      Metal2  776.16
north  ``fs_data[49]``       input      Metal2  777.12
north  ``fs_data[48]``       input      Metal2  778.08
north  ``fs_data[47]``       input      Metal2  779.04
north  ``fs_data[46]``       input      Metal2  780.00
north  ``fs_data[45]``       input      Metal2  780.96
north  ``fs_data[44]``       input      Metal2  781.92
north  ``fs_data[43]``       input      Metal2  782.88
north  ``fs_data[42]``       input      Metal2  783.84
north  ``fs_data[41]``       input      Metal2  784.80
north  ``fs_data[40]``       input      Metal2  785.76
north  ``fs_data[3]``        input      Metal2  786.72
north  ``fs_data[39]``       input      Metal2  787.68
north  ``fs_data[38]``       input      Metal2  788.64
north  ``fs_data[37]``       input      Metal2  789.60
north  ``fs_data[36]``       input      Metal2  790.56
north  ``fs_data[35]``       input      Metal2  791.52
north  ``fs_data[34]``       input      Metal2  792.48
north  ``fs_data[33]``       input      Metal2  793.44
north  ``fs_data[32]``       input      Metal2  794.40
north  ``fs_data[31]``       input      Metal2  795.36
north  ``fs_data[30]``       input      Metal2  796.32
north  ``fs_data[2]``        input      Metal2  797.28
north  ``fs_data[29]``       input      Metal2  798.24
north  ``fs_data[28]``       input      Metal2  799.20
north  ``fs_data[27]``       input      Metal2  800.16
north  ``fs_data[26]``       input      Metal2  801.12
north  ``fs_data[25]``       input      Metal2  802.08
north  ``fs_data[24]``       input      Metal2  803.04
north  ``fs_data[23]``       input      Metal2  804.00
north  ``fs_data[22]``       input      Metal2  804.96
north  ``fs_data[21]``       input      Metal2  805.92
north  ``fs_data[20]``       input      Metal2  806.88
north  ``fs_data[1]``        input      Metal2  807.84
north  ``fs_data[0]``        input      Metal2  808.80
north  ``fs_data[19]``       input      Metal2  809.76
north  ``fs_data[18]``       input      Metal2  810.72
north  ``fs_data[17]``       input      Metal2  811.68
north  ``fs_data[16]``       input      Metal2  812.64
north  ``fs_data[15]``       input      Metal2  813.60
north  ``fs_data[14]``       input      Metal2  814.56
north  ``fs_data[13]``       input      Metal2  815.52
north  ``fs_data[12]``       input      Metal2  816.48
north  ``fs_data[11]``       input      Metal2  817.44
north  ``fs_data[10]``       input      Metal2  818.40
east   ``px_data[22]``       output     Metal3  436.38
east   ``px_data[29]``       output     Metal3  441.42
east   ``px_data[24]``       output     Metal3  448.14
east   ``px_data[26]``       output     Metal3  448.98
east   ``px_data[25]``       output     Metal3  456.54
east   ``px_data[27]``       output     Metal3  464.10
east   ``px_ready``          input      Metal3  474.18
east   ``px_field_end``      output     Metal3  475.02
east   ``px_valid``          output     Metal3  475.86
east   ``px_data[28]``       output     Metal3  480.06
east   ``px_data[23]``       output     Metal3  488.46
east   ``px_data[7]``        output     Metal3  501.06
east   ``px_line_end``       output     Metal3  502.74
east   ``px_data[6]``        output     Metal3  510.30
east   ``px_data[9]``        output     Metal3  518.70
east   ``px_data[4]``        output     Metal3  526.26
east   ``px_data[1]``        output     Metal3  528.78
east   ``px_data[0]``        output     Metal3  533.82
east   ``px_data[20]``       output     Metal3  541.38
east   ``px_data[2]``        output     Metal3  551.46
east   ``px_data[17]``       output     Metal3  555.66
east   ``px_data[12]``       output     Metal3  563.22
east   ``px_data[21]``       output     Metal3  569.94
east   ``px_data[14]``       output     Metal3  575.82
east   ``px_data[15]``       output     Metal3  581.70
east   ``px_data[5]``        output     Metal3  586.74
east   ``px_data[13]``       output     Metal3  592.62
east   ``px_data[16]``       output     Metal3  602.70
east   ``px_data[10]``       output     Metal3  606.06
east   ``px_data[18]``       output     Metal3  616.14
east   ``px_data[11]``       output     Metal3  617.82
east   ``px_data[8]``        output     Metal3  626.22
east   ``px_data[3]``        output     Metal3  627.90
east   ``px_data[19]``       output     Metal3  633.78
south  ``scan_in[0]``        input      Metal2  392.16
south  ``scan_out[0]``       output     Metal2  393.12
south  ``scan_in[1]``        input      Metal2  394.08
south  ``scan_in[7]``        input      Metal2  395.04
south  ``scan_out[1]``       output     Metal2  406.56
south  ``scan_in[2]``        input      Metal2  497.76
south  ``scan_out[2]``       output     Metal2  516.96
south  ``scan_in[3]``        input      Metal2  596.64
south  ``scan_out[3]``       output     Metal2  658.08
south  ``scan_in[4]``        input      Metal2  680.16
south  ``scan_out[7]``       output     Metal2  682.08
south  ``scan_en``           input      Metal2  683.04
south  ``scan_out[4]``       output     Metal2  739.68
south  ``test_mode``         input      Metal2  766.56
south  ``scan_out[5]``       output     Metal2  767.52
south  ``scan_in[5]``        input      Metal2  768.48
south  ``rst_n``             input      Metal2  769.44
south  ``scan_in[6]``        input      Metal2  770.40
south  ``scan_out[6]``       output     Metal2  771.36
south  ``clk``               input      Metal2  792.00
west   ``cfg_ack``           output     Metal3  212.94
west   ``cfg_addr[0]``       input      Metal3  213.78
west   ``cfg_addr[10]``      input      Metal3  214.62
west   ``cfg_addr[11]``      input      Metal3  215.46
west   ``cfg_addr[1]``       input      Metal3  216.30
west   ``cfg_addr[2]``       input      Metal3  217.14
west   ``cfg_addr[3]``       input      Metal3  217.98
west   ``cfg_addr[4]``       input      Metal3  218.82
west   ``cfg_addr[5]``       input      Metal3  219.66
west   ``cfg_addr[6]``       input      Metal3  220.50
west   ``cfg_addr[7]``       input      Metal3  221.34
west   ``cfg_addr[8]``       input      Metal3  222.18
west   ``cfg_addr[9]``       input      Metal3  223.02
west   ``cfg_clk``           input      Metal3  223.86
west   ``cfg_rdata[0]``      output     Metal3  224.70
west   ``cfg_rdata[10]``     output     Metal3  225.54
west   ``cfg_rdata[11]``     output     Metal3  226.38
west   ``cfg_rdata[12]``     output     Metal3  227.22
west   ``cfg_rdata[13]``     output     Metal3  228.06
west   ``cfg_rdata[14]``     output     Metal3  228.90
west   ``cfg_rdata[15]``     output     Metal3  229.74
west   ``cfg_rdata[16]``     output     Metal3  230.58
west   ``cfg_rdata[17]``     output     Metal3  231.42
west   ``cfg_rdata[18]``     output     Metal3  232.26
west   ``cfg_rdata[19]``     output     Metal3  233.10
west   ``cfg_rdata[1]``      output     Metal3  233.94
west   ``cfg_rdata[20]``     output     Metal3  234.78
west   ``cfg_rdata[21]``     output     Metal3  235.62
west   ``cfg_rdata[22]``     output     Metal3  236.46
west   ``cfg_rdata[23]``     output     Metal3  237.30
west   ``cfg_rdata[24]``     output     Metal3  238.14
west   ``cfg_rdata[25]``     output     Metal3  238.98
west   ``cfg_rdata[26]``     output     Metal3  239.82
west   ``cfg_rdata[27]``     output     Metal3  240.66
west   ``cfg_rdata[28]``     output     Metal3  241.50
west   ``cfg_rdata[29]``     output     Metal3  242.34
west   ``cfg_rdata[2]``      output     Metal3  243.18
west   ``cfg_rdata[30]``     output     Metal3  244.02
west   ``cfg_rdata[31]``     output     Metal3  244.86
west   ``cfg_rdata[3]``      output     Metal3  245.70
west   ``cfg_rdata[4]``      output     Metal3  246.54
west   ``cfg_rdata[5]``      output     Metal3  247.38
west   ``cfg_rdata[6]``      output     Metal3  248.22
west   ``cfg_rdata[7]``      output     Metal3  249.06
west   ``cfg_rdata[8]``      output     Metal3  249.90
west   ``cfg_rdata[9]``      output     Metal3  250.74
west   ``cfg_req``           input      Metal3  251.58
west   ``cfg_rst_n``         input      Metal3  252.42
west   ``cfg_wdata[0]``      input      Metal3  253.26
west   ``cfg_wdata[10]``     input      Metal3  254.10
west   ``cfg_wdata[11]``     input      Metal3  254.94
west   ``cfg_wdata[12]``     input      Metal3  255.78
west   ``cfg_wdata[13]``     input      Metal3  256.62
west   ``cfg_wdata[14]``     input      Metal3  257.46
west   ``cfg_wdata[15]``     input      Metal3  258.30
west   ``cfg_wdata[16]``     input      Metal3  259.14
west   ``cfg_wdata[17]``     input      Metal3  259.98
west   ``cfg_wdata[18]``     input      Metal3  260.82
west   ``cfg_wdata[19]``     input      Metal3  261.66
west   ``cfg_wdata[1]``      input      Metal3  262.50
west   ``cfg_wdata[20]``     input      Metal3  263.34
west   ``cfg_wdata[21]``     input      Metal3  264.18
west   ``cfg_wdata[22]``     input      Metal3  265.02
west   ``cfg_wdata[23]``     input      Metal3  265.86
west   ``cfg_wdata[24]``     input      Metal3  266.70
west   ``cfg_wdata[25]``     input      Metal3  267.54
west   ``cfg_wdata[26]``     input      Metal3  268.38
west   ``cfg_wdata[27]``     input      Metal3  269.22
west   ``cfg_wdata[28]``     input      Metal3  270.06
west   ``cfg_wdata[29]``     input      Metal3  270.90
west   ``cfg_wdata[2]``      input      Metal3  271.74
west   ``cfg_wdata[30]``     input      Metal3  272.58
west   ``cfg_wdata[31]``     input      Metal3  273.42
west   ``cfg_wdata[3]``      input      Metal3  274.26
west   ``cfg_wdata[4]``      input      Metal3  275.10
west   ``cfg_wdata[5]``      input      Metal3  275.94
west   ``cfg_wdata[6]``      input      Metal3  276.78
west   ``cfg_wdata[7]``      input      Metal3  277.62
west   ``cfg_wdata[8]``      input      Metal3  278.46
west   ``cfg_wdata[9]``      input      Metal3  279.30
west   ``cfg_write``         input      Metal3  280.14
west   ``field_start``       input      Metal3  280.98
=====  ====================  =========  ======  ========

The supply pins are straps across the block. The first and last give the centre of the outermost straps in um, along x for vertical straps and along y for horizontal ones.

=======  ======  =========  ========  =====  =====  =====  =====  =======
pin      use     layer      straps    count  width  pitch  first  last
=======  ======  =========  ========  =====  =====  =====  =====  =======
``VDD``  power   TopMetal1  vertical  41     2.20   37.80  44.02  1556.02
``VSS``  ground  TopMetal1  vertical  41     2.20   37.80  25.12  1537.12
=======  ======  =========  ========  =====  =====  =====  =====  =======

Release 1.3 has the views of 1.2, written by ``make metal-handoff`` into ``build/eco/overrun_swap/handoff/``. Its LEF, Liberty files and spare table are committed in ``views/overrun_swap/`` and compared by the release 1.3 sign-off configuration, and ``make metal-view-check`` checks the LEF and Liberty against the layout. Pins, outline, supply straps and clock insertion are those of 1.2, so 1.3 takes the place of 1.2 in the chip.
