Integration notes
=================

``khanka_dve`` is delivered as a hardened block, and the chip places two instances of it, one for each DVE channel. It is one flat level with four ``RM_IHPSG13_1P_256x32_c2_bm_bist`` single-port SRAMs, its own power grid up to TopMetal1 and signal routing on Metal2 to Metal5. Metal1 and TopMetal1 carry only the supply grid, and TopMetal2 above the block is free for the chip.

Release 4.0 is the block's cost-reduced derivative. It has the function, ports, registers, power recovery and clock of release 3.0 cycle for cycle, ``ID`` 0x4B44_5603 included, so the same software runs on it and sees no difference. Each tile bank is now a single-port SRAM, and the die is 1,374.36 x 926.10 um, 22.1% smaller than the 1,560.12 x 1,047.06 um of releases 2.0 and 3.0. Every pin keeps its name, side, layer and order along its side, but the pin positions, the supply straps and the crossings of the chip's grid move with the die (sections Outline, Power and Pins), and the clock arrivals change (section Clocks). The chip therefore needs a new placement of the block, all masks new and the 4.0 views, and must balance the port partners to the 4.0 arrivals. Where a section names no other release, its figures are those of the 4.0 layout: its hand-off views, committed at ``5f9f038``, the own checks on it, and run 31 in ``runs/``, its whole sign-off, where a figure names that run.

Release 4.1 changes the 4.0 layout in five metal and via masks so that the clock gates take their test enable from ``scan_en`` instead of ``test_mode``, which lets scan capture observe the gates' enables (section Test). Its function, ports, registers and ``ID`` are those of 4.0, and so are its pins, outline, clocks, supply pins and port budgets. A chip that has taped out 4.0 takes it with the masks and views of section Release 4.1 on a 4.0 chip and with new scan patterns. The few figures of 4.1, in those two sections, come from run 33, the 4.1 layout and its whole sign-off.

Release 5.0 is the 4.1 block laid out again in a 2:1 die for the slot of a second chip, with all masks new. Its function, ports, registers, ``ID``, clocks, port budgets and test modes are those of 4.1, and so is every pin's name, side, layer and order along its side. The die, the pin positions, the clock pin, the supply straps and their feed points, the clock arrivals and the scan patterns change, and section Release 5.0 in the 2:1 slot gives them. Release 4.1 stays the 3:2 block of the first chip at commit ``5f9f038``, and ``make release-4.1`` rebuilds and signs off 4.0 and 4.1 from that commit in a git worktree under ``build/release_4_1``.

Outline
-------

This section and the section Pins give the outline and pins of 4.0 and 4.1. Those of 5.0 are in section Release 5.0 in the 2:1 slot.

============================ ====================================================================
item                         value
============================ ====================================================================
die                          1,374.36 x 926.10 um (1,272,795 um2), origin at the south-west corner
core (cell rows)             1,351.68 x 903.42 um, from (11.34, 11.34) to (1,363.02, 914.76) um
signal pins                  220 on the die edge: 84 north and 20 south on Metal2, 34 east and 82 west on Metal3
supply pins                  ``VDD`` and ``VSS``, vertical straps on TopMetal1 (see Power)
obstructed layers            Metal1 to TopMetal1
free for the chip            TopMetal2
============================ ====================================================================

The die is new in 4.0. Releases 2.0 and 3.0 had 1,560.12 x 1,047.06 um (1,633,539 um2) and releases 1.0 to 1.3 1,583.64 x 1,062.18 um. The pins keep the names, sides, layers and order along each side of 3.0, which are those of 1.3. Each side's pins keep their 3.0 spacing and are centred in the window of their interface, which follows the SRAM column and the outline. Only the east window is shorter than the 3.0 span of its pins, so there the spacing is scaled by 0.883. Positions are rounded to the track pitch (0.48 um on the north and south edges, 0.42 um on the east and west edges), which puts the first east pin 0.18 um below its window.

====== ================================== ==================== ===================== ======================
edge   interface                          window (um)          pins                  first to last (um)
====== ================================== ==================== ===================== ======================
north  fill port                          605.76 to 895.76     84                    710.88 to 790.56
east   pixel output                       376.92 to 550.78     34                    376.74 to 550.62
south  scan, ``test_mode`` and ``rst_n``  287.36 to 667.36     19, ``clk`` at 687.36 288.00 to 667.20
west   register port and ``field_start``  185.22 to 740.88     82                    429.24 to 497.28
====== ================================== ==================== ===================== ======================

In 3.0 the same pins spanned 610.56 to 690.24 um on the north edge, 425.46 to 622.44 um on the east, 380.64 to 759.84 um on the south with ``clk`` at 780.00 um, and 489.72 to 557.76 um on the west. In 4.0, ``make pin-check`` holds the 4.0 LEF to the 3.0 LEF kept in ``views/release_3_0/`` at ``5f9f038``, and fails on a signal pin that is missing or extra, on another side or layer, or out of order along its side. Since the outline changed, it compares no positions. ``make pin-check-fail`` requires it to fail on a copy with two pins swapped and on six other bad copies.

The fill port is on the north edge west of the SRAMs, the pixel output on the east edge, the register port and ``field_start`` on the west edge, and ``clk``, ``rst_n`` and the test pins on the south edge. Every 4.0 and 4.1 pin, with its layer and position, is listed in the section Pins at the end, and every 5.0 pin in ``views/khanka_dve.lef``.

Power
-----

In 4.0 and 4.1 the block's supply pins are 35 ``VDD`` and 36 ``VSS`` straps on TopMetal1, vertical, 2.2 um wide and alternating at a pitch of 37.8 um per net. The ``VSS`` straps are centred from x = 25.12 to 1,348.12 um and the ``VDD`` straps from x = 44.02 to 1,329.22 um, and the straps run from about y = 10.7 to 915.0 um. The chip feeds them from a grid of horizontal TopMetal2 straps, which joins a TopMetal1 strap of its own net at every crossing, and nowhere else.

The grid below is the one the drop of 4.0 was analysed with. Positions are in the block's coordinates.

================================ ==============================================================
item                             value
================================ ==============================================================
direction                        horizontal, across the TopMetal1 straps
width                            5.0 um
pitch                            37.8 um per net, ``VSS`` and ``VDD`` alternating 18.9 um apart
first ``VSS`` strap              centred at y = 20.79 um, 24 straps up to y = 890.19 um
first ``VDD`` strap              centred at y = 39.69 um, 24 straps up to y = 909.09 um
vias at each crossing            two TopVia2 cuts, one above the other
crossings                        840 on ``VDD``, 864 on ``VSS`` (1,704; 3.0 had 2,187)
TopMetal2 density                26.6% over the core, 25.9% over the die
================================ ==============================================================

The width is the largest that keeps the normal TopMetal2 space of 2.0 um (TM2.b), since a line wider than 5.0 um must keep 5.0 um from a neighbour that runs beside it for more than 50 um (TM2.bR). A TopVia2 cut is 0.9 um square and needs 0.5 um of metal around it on both layers (TV2.a, TV2.c, TV2.d). The 2.2 um TopMetal1 strap therefore takes one cut across its width (1.9 um), and the 5.0 um TopMetal2 strap takes two along its width at the 1.06 um space (3.86 um, TV2.b). The pitch repeats that of the TopMetal1 straps, so each net's grid has square cells and no point of a strap lies more than 18.9 um from a crossing, except at the straps' ends (at most 28.57 um on ``VDD`` at the south end and 24.79 um on ``VSS`` at the north end). The lowest of the 48 straps lies 9.45 um above the core's south edge and the highest 5.67 um below its north edge. A further ``VSS`` strap, at y = 927.99 um, would lie beyond the die. Together the straps cover 26.6% of TopMetal2 over the core, above the 25% minimum density (TM2.c) and well below the 70% maximum (TM2.d).

Sign-off feeds each net at these crossings, on TopMetal1 at the strap's centre (``[power] sources`` in ``signoff/khanka_dve.feed_points.toml``). For 4.0, ``make feed-points`` wrote them from the routed DEF of 4.0 with ``flow/feed_points.py --pitch 37.8 --width 5.0 --first VDD=39.69 --first VSS=20.79``, the chip's pitch and offsets as before. The points of 2.0 and 3.0 no longer serve, since 423 of their 2,187 crossings lie outside the 4.0 die. ``make feed-points-check`` fails when the committed points differ from those that the layout gives, and it failed on the 3.0 copy. Drops add, so the 3% budget is split between the block and the chip's grid:

======= ======================================================== ============== ===============
net     block's drop at the crossings, run 31                    block's share  chip's share
======= ======================================================== ============== ===============
``VDD`` 0.040% (0.48 mV)                                         0.10% (1.2 mV) 2.90% (34.8 mV)
``VSS`` 0.037% (0.45 mV)                                         0.10% (1.2 mV) 2.90% (34.8 mV)
======= ======================================================== ============== ===============

The drop is that of the testbench's workload at the typical corner (1.20 V) with ``clk`` at 148.5 MHz, at which the block draws 28.43 mW, 6,466 nJ over the workload, about 0.007 mW of it leakage (run 31). Release 3.0 drew 28.48 mW and 6,478 nJ (run 28), which are the goals of 4.0, release 2.0 26.97 mW at 140 MHz (run 21) and release 1.3 44.24 mW (run 18). The figures include the SRAMs' own energy, from the kit's Liberty tables by enable. An idle edge of a macro, with ``A_REN`` alone high, costs 0.30 pJ as it did in 3.0 with ``B_REN`` high, about 41 nJ of the workload for the four macros (specification, section Memory). The activity comes from a simulation without cell delays, which leaves out glitch power. The physical design document, section Power, gives the breakdown.

The split was set on the layout of releases 1.0 to 1.3, whose drop, fed at the crossings of its own grid of this kind, was 0.0424% (0.509 mV) on ``VDD`` and 0.0385% (0.462 mV) on ``VSS`` at 44.22 mW (run 13). The block's share was a little over twice that drop, and held for up to 2.3 times that workload's current, which left room for glitch power and a heavier workload. Releases 2.0 to 4.1 keep the same shares, and 5.0 assumes them (section Release 5.0 in the 2:1 slot). The chip's share covers everything from the pads to the TopMetal1 straps, including the TopMetal2 straps over the block and the TopVia2 cuts at the crossings, which are not part of the block's figure.

The chip may place its grid at another offset with the same pitch. The crossings then move along the straps by less than a pitch, which on the 1.x layout changed the block's drop by less than 0.01 mV (run 13).

Clocks
------

In 4.0 and 4.1 ``clk`` enters at the centre of the south edge, and in 5.0 at x = 1,001.28 um on the south edge (section Release 5.0 in the 2:1 slot). It must be 148.5 MHz (6.734 ns). ``cfg_clk`` enters on the west edge, is 50 MHz (20 ns) and is asynchronous to ``clk``. The core needs ``cfg_clk`` only for a register transfer, so it may stop while ``cfg_req`` and ``cfg_ack`` are 0, and the engine and field sequencing go on. In scan shift and capture both run at 25 MHz (40 ns), and a capture cycle pulses one of them once (section Test).

The insertion delay from each clock pin to the block's registers and SRAM clock pins is:

=========== ======= ======================================= ========================= ================================
clock       corner  sign-off, mean arrival, run 31          views, earliest to latest own check, with 5% derates
=========== ======= ======================================= ========================= ================================
``clk``     slow    1.797 ns                                1.689 to 1.862 ns         1.640 to 1.995 ns, skew 0.355 ns
``clk``     typical 1.131 ns
``clk``     fast    0.768 ns                                0.709 to 0.777 ns
``cfg_clk`` slow    0.524 ns                                0.468 to 0.478 ns         0.497 to 0.559 ns, skew 0.062 ns
``cfg_clk`` typical 0.341 ns
``cfg_clk`` fast    0.241 ns                                0.211 to 0.220 ns
=========== ======= ======================================= ========================= ================================

The sign-off figure is the mean arrival at the block's port registers, from which every port budget counts. Sign-off and the own check time the block with the functional constraints, which drive the clock pin with ``sg13g2_buf_4``, so their figures include that driver's delay and the transition it gives. The own check (``make clock-check``) reads the slow SPEF of the views with the 5% derates, against limits of 2.7 ns for insertion and 0.6 ns for skew. It also holds each SRAM's ``A_CLK`` within 0.2 ns of its capture registers at nominal delay, and the widest gap is 0.109 ns (bank 0). The own check's figures come from the layout of the 4.0 views. The arrivals are up to 0.13 ns earlier than those of 3.0, so a chip that balanced its partners to the 3.0 views must balance them again to these. The views' figures are the latency arcs of the rising clock at an ideal input edge and without derates, which is why they lie earlier. No view and no own check exist for the typical corner.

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

Note that the views hold setup and hold with the block's 5% OCV derates, but clock-to-output and latency without them. The chip must therefore apply its own derates to the block's delay arcs, as it does to every cell, and add none to its setup and hold arcs. The views are of functional mode, so ``test_mode`` and ``scan_en`` have no arcs, and shift and capture are covered by their budgets alone (section Test).

Resets and start-up
-------------------

``rst_n`` and ``cfg_rst_n`` may be asserted and released at any time, asynchronously, since each release passes a two-flop synchronizer in its own domain. Both clocks must run while either reset is asserted.

============== =========== ==================================== ==========================================
reset          domain      minimum length                       first sampling of the domain's inputs
============== =========== ==================================== ==========================================
``rst_n``      ``clk``     4 ``clk`` cycles (26.9 ns)           third rising ``clk`` edge after release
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

The block has three modes, function and the two scan test modes, shift and capture. ``test_mode`` and ``scan_en`` must be held at 0 in function, and the tester holds ``rst_n`` and ``cfg_rst_n`` at 1 in both test modes:

========== ============= =========== ========================================== ==============================================
mode       ``test_mode`` ``scan_en`` clocks                                     clock gates
========== ============= =========== ========================================== ==============================================
function   0             0           ``clk`` 148.5 MHz, ``cfg_clk`` 50 MHz      follow their enables
shift      1             1           both at 25 MHz                             all open
capture    1             0           one pulse of ``clk`` or of ``cfg_clk``     all open in 4.0, follow their enables from 4.1
========== ============= =========== ========================================== ==============================================

In both test modes ``test_mode`` bypasses the reset synchronizers, and in shift ``scan_en`` makes every flip-flop load from its chain. In 4.0 ``test_mode`` also opens every clock gate (58 since 2.0), in shift and in capture alike, so no scan test of 4.0 can observe a gate's enable or the logic that forms it. In 4.1 and 5.0 ``scan_en`` opens the gates instead, so in capture a register behind a gate loads only when the gate's enable is 1 and keeps its value otherwise (specification, section Clock gating and power).

The constraints handed off with 4.0 cover function and shift only. Sign-off now times capture for both revisions as well, with both clocks at 40 ns, every port at the 10 ns budget of shift, and each reset bounded by 10 ns inside the block without a hold check, since the tester holds both inactive. The 4.1 and 5.0 hand-offs carry these constraints (``khanka_dve_capture.sdc``) beside those of function and shift.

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

The chains hold every flip-flop of the block except the 61 spare flip-flops of 4.0, which are in no chain. The lengths are those of 2.0 and 3.0, but the order of the flip-flops along each chain follows the 4.0 placement, so the chip's scan patterns must be generated again for 4.0. Release 4.1 keeps the 4.0 chains flop for flop. Release 5.0 has chains of the same lengths in its own layout, and its patterns are its own (section Release 5.0 in the 2:1 slot).

A capture cycle follows each load. After the last shift edge, with both clocks low, the tester drops ``scan_en``, pulses one clock once and raises ``scan_en`` again with both clocks low, and the next load's shift unloads the captured state. Each change of ``scan_en`` must come at least 30 ns before the next rising edge of either clock. That is the layout's bound from the pin to the select of every scan flip-flop and, in 4.1 and 5.0, to the ``SCE`` pin of every gate, whose latch takes it while the clock is low. At 40 ns a clock is low for 20 ns, so the tester leaves one period without a pulse at each change of ``scan_en``. The capture simulation (verification document, section Release 4.1) drops ``scan_en`` 10 ns after the last falling edge, pulses the capture clock high for 20 ns from 40 ns later, and raises ``scan_en`` 40 ns after that pulse ends.

Each capture cycle pulses ``clk`` or ``cfg_clk``, never both. With both on one edge the crossing from ``u_cfg_port.req_pending`` into the first stage of its synchronizer would miss hold by about 0.43 ns at the fast corner, because in 4.0 ``cfg_clk`` reaches its registers at 0.211 to 0.220 ns and ``clk`` at 0.709 to 0.777 ns (section Clocks), and ``req_pending`` drives the first stage with no cell between. A metal-only change cannot add a cell there, so the capture constraints time the crossings with their functional bound of 6.734 ns and no hold check, and the rule holds for the patterns of both revisions.

From 4.1 on a capture observes each gate's enable, and the logic that forms it, through the registers behind the gate: the register-write decodes and the swap of the configuration registers, the ends of fills of the tag lines, the output entries' pointer decodes and ``pipe_en``. Scan still cannot test the following:

- the enable at 1 of ``u_tile_ram.u_cg_even_rows`` and ``u_cg_odd_rows``, and a fault that keeps either gate closed. The 60 registers behind each take the SRAM outputs, which no scan load sets, so a one-clock capture cannot tell what they should load. Their enable at 0 is observed, since the registers must then keep their loaded values.
- the beat gate ``u_cache_ctrl.u_cg_beat``, whose enable is the ``fs_data_valid`` input, unless the chip's patterns control that pin in capture.
- the reset paths. Both resets are held inactive, so neither a reset through the bypass nor the synchronizers' release is exercised.
- the insides of the SRAMs, whose BIST pins are tied inside the block (table below), and the SRAMs' input pins, which a one-clock capture does not observe.

The project's own stuck-at fault simulation (verification document, section Release 4.1) grades 16,384 random patterns of one load, one capture and one unload over one list of 236,584 faults of the routed netlists. It gives 86.23% for 4.0 and 85.54% for 4.1. In 4.1, 97 of the 116 faults on the gates' ``GATE`` pins are detected, against none in 4.0. The total is lower in 4.1 because a gated register's data inputs are seen only in patterns that open its gate, and random loads seldom open the register-write decodes of the configuration registers. The chip's ATPG, which sets the enables, is expected to see those faults, and the simulation does not show what it reaches. Scan patterns must be made again for 4.1, from the 4.1 views. A 4.0 pattern set expects every gated register to load in capture, so it fails on 4.1 at the registers behind the gates that the pattern leaves closed, and a 4.1 set fails on 4.0 at the same registers. ``ID`` reads 0x4B44_5603 in both revisions and no register tells them apart, so the chip must know the mask revision of each part before it picks a pattern set.

The SRAMs' BIST and test pins are tied inside the block (in the RTL wrapper of each SRAM), and none reaches the block's edge:

====================================================== ============
SRAM pins                                              tied to
====================================================== ============
``A_BIST_EN``, ``A_BIST_CLK``                          0
``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``         0
``A_BIST_ADDR`` (8 bits)                               0
``A_BIST_DIN``, ``A_BIST_BM`` (32 bits)                0
``A_DLY``                                              1
``A_BM`` (32 bits)                                     1
====================================================== ============

Each SRAM has one port, which writes the fills and reads the footprints. ``A_MEN``, ``A_WEN``, ``A_REN`` and ``A_ADDR`` are driven from the write and read enables, and ``A_DOUT`` carries the read data (specification, section Memory). Releases 1.0 to 3.0 had two-port SRAMs whose port A only wrote and port B only read.

Spare cells
-----------

The layout carries spare cells, so that a small logic change can be made in the metal and via masks alone. The flow places them after global placement with the plan rules of release 1.2, and the 4.0 layout has 870 spares and 248 tie cells in 124 clusters (3.0: 936 and 268 in 134, 2.0: 982 and 280 in 140). Their inputs are tied and their outputs open. The physical design document (section Spare cells) derives the mix, the grid and the reach.

There are two cluster types, 63 of type G and 61 of type R in 4.0, laid out as a checkerboard at a pitch of 125 um, with rows at half that pitch along the SRAM channels and extra clusters over the configuration registers and the cache controller. The plan's reach is 165 um, and ``make spare-check`` fails when a logic cell lies farther than that from every spare of some kit cell.

============ ==============================================================================================
type         spares
============ ==============================================================================================
G            2 ``inv_1``, ``buf_2``, ``nand2_1``, ``nor2_1``, ``nand3_1``, ``a21oi_1``, ``o21ai_1``
R            ``sdfrbpq_1``, ``mux2_1``, ``buf_8``, ``xor2_1``, ``xnor2_1``, ``nor3_1``
============ ==============================================================================================

The map shows the cluster points in 50 um squares, north up, with ``#`` for the SRAMs (``python3 flow/spare_table.py --plan build/flow/results/spare_plan.txt --def build/flow/results/6_final.def --map 50 --macro-lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef``). The map takes the SRAM's size from its LEF, and since 4.0 it stops without ``--macro-lef``. Where two points share a square the map shows one, so 116 of the 124 of 4.0 appear.

.. code-block:: text

   ..................#########.
   ....G.R.......G...#########.
   .G.R..G.RG.R.R..GG#########.
   .......R..G.R..G..#########.
   ..................GRGR.GRG..
   GR.G..R.G..R.G..RR#########.
   .......G..R.G..R..#########.
   RG.R..G.R..G.R..GG#########.
   .......R..G.R..G..RG.RGRG.R.
   ............................
   GR.G..R.G..R....RRGRGR.GRG..
   ............G..R.G########R.
   RG.R..G.R..G.R..GG#########.
   ............R..G.R#########.
   ..................#########.
   .R.G..R.G..R.G..RRGRGR.GRG..
   ............G..R.G#########.
   ...R..G.R..G.R..GG#########.
   ......R.G..R.G....#########.

Each spare is named ``spare_<cluster>_<index>`` and has its kit cell as master. Each cluster's ``tie_<cluster>_lo`` and ``tie_<cluster>_hi`` drive the nets ``spare_<cluster>_lo`` and ``spare_<cluster>_hi``, which carry the spares' inputs, at most 8 each. The spares, ties and tie nets are marked do-not-touch in the database, so a repair leaves them alone. The spare table ``views/khanka_dve_spares.txt`` lists every spare and tie with its kit cell, cluster, position (origin, um) and orientation, and is written by ``make handoff`` from the routed DEF and the placement's spare plan. Every spare of 4.0 is free.

A metal-only change may rewire any spare and its cluster's tie nets, using any metal and via layer up to Metal5 inside the block, after clearing the do-not-touch marks of what it uses. It may not add, move, resize or remove a cell, fill included, since it is judged with every base layer kept. Each spare input is tied at its non-controlling level, so an input that the change leaves unused stays on its tie net. Buffering for a longer net must come from the spares' ``buf_2`` and ``buf_8``. On the 1.2 layout (run 16) a spare gate added up to 0.11 ns + 6.5 ps/um of its distance from the net at the slow corner, so a path needs about 1.28 ns of slack to take one 165 um away (physical design document, section Spare cells).

A spare flip-flop's clock is tied low, its reset inactive and its scan enable at 0, so it draws no clock power and holds an unknown value. Before it is used, a change must join its ``CLK`` to a clock leaf net of the same clock and clock gate as the registers it works with, with fewer than 8 sinks. Since 2.0 most registers of the configuration registers, the cache controller and the output stage sit behind clock gates of their own, so the change must search the leaves of the right gate. It must also join ``RESET_B`` to the reset net of those registers, and ``SCE``, ``SCD`` and ``Q`` into a scan chain of the same clock beside it. That chain then grows by one, and the table under Test changes with it. The clock tree gains one sink, and a join to a distant leaf can move that leaf's latency by tens of picoseconds, so the change must check the skew again.

Two instances
-------------

Nothing inside the block is shared between the two instances. Each has its own ports, clocks, resets, scan chains and supply pins, and the chip provides for each instance:

- ``clk`` at 148.5 MHz and ``cfg_clk`` at 50 MHz, each balanced against that instance's insertion delay (see Clocks);
- ``rst_n`` and ``cfg_rst_n``;
- a frame store on the fill port, a keyer on the pixel output, a host on the register port, and ``field_start``;
- ``test_mode``, ``scan_en`` and the eight ``scan_in`` and ``scan_out`` pins;
- a TopMetal2 grid over its supply straps (71 in 4.0 and 4.1, 83 in 5.0).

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
``khanka_dve_capture.sdc``      block constraints, scan capture
``slice_plan.tcl``              the sites of the fold-stage and resampler slice registers
``slice_plan.rst``              each slice register at its planned site and after routing
``khanka_dve_spares.txt``       every spare and tie cell with its kit cell, cluster and position
=============================== ====================================================================

Each timing view is written in a session with its corner alone, so the fast view carries the fast clock-to-output times. The SPEF is extracted with the kit's rules, with resistance and capacitance scaled up by 12% for the slow corner, as sign-off scales its slow corner.

The LEF, the two Liberty files and the spare table are also committed in ``views/``. The first line of each names ``make handoff`` and the layout revision, on this checkout 5.0, 2:1 die for the second chip, and at ``5f9f038`` 4.0, single-port SRAMs. Sign-off compares the committed copies with the ones just built, and ``make view-check`` checks the LEF and the Liberty files against the routed layout. ``views/release_4_1/`` holds the LEF, both Liberty files and the spare table of release 4.1. Its LEF is the reference of the pin check and of the outline that the floorplan keeps only under its keep rule (specification, section Floorplan), and at 4.0 the 3.0 LEF in ``views/release_3_0/`` was.

Release 5.0 in the 2:1 slot
---------------------------

Release 5.0 is the 4.1 block laid out again for the slot of a second chip, a 2:1 die, with all masks new, and with the words of each SRAM read taken on the edge after the read (specification, section Memory). The chip places it with the 5.0 views, a TopMetal2 grid over its straps and the port partners balanced to the 5.0 arrivals. The figures of this section come from the 5.0 layout, its committed views and the own checks on it, and from run 39, its whole sign-off (SIGNOFF PASS, 30 checks, 0 DRC markers of 862 rules, LVS clean). The first 5.0 layout, at commit ``2514eff``, is replaced: its die was 1,595.16 x 797.58 um and its clock pin stood at x = 986.40 um, so a chip that planned for it must take the die, the pins, the arrivals and the feed points below.

============================ ====================================================================
item                         value
============================ ====================================================================
die                          1,610.04 x 805.14 um (1,296,308 um2, 2:1 within one site), origin at the south-west corner
core (cell rows)             1,586.88 x 782.46 um, from (11.34, 11.34) to (1,598.22, 793.80) um
signal pins                  220 on the die edge: 84 north and 20 south on Metal2, 34 east and 82 west on Metal3
supply pins                  42 ``VDD`` and 42 ``VSS`` vertical straps on TopMetal1, 2.2 um wide at 37.8 um per net
obstructed layers            Metal1 to TopMetal1
free for the chip            TopMetal2
============================ ====================================================================

The die is solved at 2:1 from the netlist (specification, section Floorplan), and the slot size is taken from the plan. The second chip must confirm the slot size, its TopMetal2 plan and the block's share of the drop before it takes the block. Sign-off compares the committed LEF with the one just built, so a die that moves fails it.

The pins keep the names, sides, layers and order along each side of 4.1, and ``make pin-check`` finds no difference from the 4.1 LEF in ``views/release_4_1/``. The fill port is on the north edge, now the long one, the pixel output on the east edge, the register port and ``field_start`` on the west edge, and ``clk``, ``rst_n`` and the test pins on the south edge. Each side's pins are centred in the window of their interface, and ``views/khanka_dve.lef`` gives each pin's exact place:

====== ================================== ==================== ===================== =============================================
edge   interface                          window (um)          pins                  placed against
====== ================================== ==================== ===================== =============================================
north  fill port                          264.48 to 554.48     84                    west of bank 2
east   pixel output                       565.92 to 655.02     34                    beside channel A, at 0.512 of the 4.1 pitch
south  scan, ``test_mode`` and ``rst_n``  601.28 to 981.28     19, ``clk`` at        west of ``clk``
                                                               1,001.28
west   register port and ``field_start``  161.03 to 644.11     82                    0.2 to 0.8 of the die height
====== ================================== ==================== ===================== =============================================

``clk`` enters on the south edge at x = 1,001.28 um. The clock sinks' centroid (x = 787.30 um) lies in the west pair of SRAMs, so the pin stands east of it, clear of that pair and its keep-outs. ``cfg_clk`` enters on the west edge, among the register port's pins. The arrivals to which the chip balances the port partners (section Clocks) are:

=========== ======= ======================================= ====================================
clock       corner  sign-off, mean arrival, run 39          own check, with 5% derates
=========== ======= ======================================= ====================================
``clk``     slow    2.029 ns                                1.824 to 2.245 ns, skew 0.421 ns
``clk``     typical 1.259 ns
``clk``     fast    0.838 ns
``cfg_clk`` slow    0.709 ns                                0.674 to 0.753 ns, skew 0.079 ns
``cfg_clk`` typical 0.445 ns
``cfg_clk`` fast    0.304 ns
=========== ======= ======================================= ====================================

Against 4.0, ``clk`` arrives 0.232 ns later and ``cfg_clk`` 0.185 ns later at the slow corner, and against the first 5.0 layout ``clk`` arrives 0.266 ns later and ``cfg_clk`` 0.033 ns earlier, so a chip that balanced its partners to earlier views must balance them again. Each SRAM's ``A_CLK`` lies within 0.104 ns of its capture registers (limit 0.2 ns). The views give the earliest and latest latency at the slow and fast corners.

The feed points are made again over the 5.0 die on the TopMetal2 plan of the first chip, which is assumed for the second chip: horizontal straps 5.0 um wide at a pitch of 37.8 um per net, the first ``VDD`` strap centred at y = 39.69 um and the first ``VSS`` strap at y = 20.79 um (section Power).

======= ==================== ================= ==================== =====================
net     TopMetal2 straps     centred at y (um) TopMetal1 straps     crossings
======= ==================== ================= ==================== =====================
``VDD`` 20                   39.69 to 757.89   42                   840
``VSS`` 21                   20.79 to 776.79   42                   882
======= ==================== ================= ==================== =====================

The 1,722 crossings (1,704 in 4.0 and 4.1) are in ``signoff/khanka_dve.feed_points.toml``, written by ``make feed-points`` and held to the layout by ``make feed-points-check``. Fed there, the block's static drop is 0.050% on ``VDD`` and 0.060% on ``VSS`` (run 39), within its share of 0.10% of the 3%, which sign-off holds (4.1: 0.040% and 0.037%). On the workload at the typical corner the block draws 28.546 mW and 6,493 nJ (run 39), against goals of 28.70 mW and 6,528 nJ.

``make handoff`` writes the views of section Views into ``build/handoff/``: the GDS, the LEF, the routed netlist, the SPEF, the slow and fast Liberty views, the constraints of function, shift and capture, the slice plan with its table and the spare table. The first line of each names the layout revision, 5.0, 2:1 die for the second chip. The layout carries 922 spares and 264 tie cells in 132 clusters over the whole core less the SRAMs and their keep-outs, and every logic cell lies within 149.0 um of a spare of every kit cell.

Scan has the eight chains of section Test, with the same inputs, outputs and clocks and the lengths 507, 508, 508, 507, 508, 508, 508 and 83 flip-flops (chain 7 on ``cfg_clk``). Capture is that of 4.1: ``scan_en`` is the test enable of every clock gate, ``test_mode`` only bypasses the reset synchronizers, each change of ``scan_en`` comes at least 30 ns before the next rising clock edge (the latest of the 60 ``SCE`` pins settles at 5.192 ns), and a capture cycle pulses one clock. Scan cannot test the points listed for 4.1 in section Test. Patterns of 4.0 or 4.1 do not fit 5.0, so they must be made again from the 5.0 views. ``ID`` reads 0x4B44_5603 in 4.0, 4.1 and 5.0 and no register tells them apart, so the chip must know which block it carries before it picks a pattern set. The project's own fault simulation gives 84.93% of 241,594 faults for 5.0 (4.1: 85.54% of 236,584), and since the fault lists differ between layouts only the coverage compares.

The registers, their values and ``ID`` are those of 4.1, so the same software runs on 5.0 and sees no difference.

Release 4.1 on a 4.0 chip
-------------------------

Release 4.1 is a change of the routed 4.0 layout in the metal and via masks alone, so a chip that has taped out 4.0 takes it with five new masks and keeps all the others. The list comes from the two GDS files compared layer by layer (``make gate-masks`` of release 4.1's commit ``5f9f038``, run 33):

======= ==============================================================================
masks   layers
======= ==============================================================================
new     Metal2, Via2, Metal3, Via3, Metal4
kept    every base layer, Metal1, Via1, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
======= ==============================================================================

Metal1 and Via1 keep every shape although their nets change at the re-driven pins, because each new branch reaches its pin through a via where the old one stood.

No cell is added, removed, moved or resized, and no supply shape changes. The change reaches 12 nets in run 33, and the physical design document lists them with the shapes that change (section Clock gate test enable from scan_en). The block carries no metal fill of its own, so the chip's fill over the block must be made again on the changed metal layers, Metal2 to Metal4, and the fill of 4.0 on every other layer is kept.

The pins, outline, clocks, supply pins and port budgets are those of 4.0, and so are the block's place in the chip, the TopMetal2 grid over its straps and the balance of the port partners. Every cell stands where 4.0 has it, and the change uses no spare cell, so the spares and their reach are those of 4.0. The scan chains are those of 4.0, but the scan patterns must be made again (section Test).

The 4.1 views are committed in ``views/gate_test_enable/`` (the LEF, both Liberty files and the spare table), and the first line of each names the layout revision, 4.1, clock gate test enable from scan_en. ``make gate-handoff`` writes the whole set into ``build/eco/gate_test_enable/handoff/``, with the GDS, the routed netlist, the slow SPEF and the capture constraints beside those of function and shift. The sign-off of 4.1 compares the committed copies with the ones just built. These paths and the ``gate-*`` targets belong to release 4.1's commit ``5f9f038``, which ``make release-4.1`` rebuilds, and this checkout keeps the 4.1 views in ``views/release_4_1/``.

Earlier releases
----------------

Releases 1.1 to 1.3 were changes to the routed layout of the release before, and their views and scripts stay at their release commits: 1.1 at ``4304858``, 1.2 at ``2537004`` and 1.3 at ``54b0a23``. Release 2.0 (``abc1d71``) replaced them with a new layout that has the function of 1.3, on a smaller die, and its views and scripts stay at its commit, where ``make release-1.3`` rebuilds the earlier ones. Release 3.0 (``6a69e1f``) keeps the 2.0 die and pins, so a chip designed with 2.0 takes it in the same slot with all masks new, the 3.0 views and ``clk`` at 148.5 MHz. Its views and scripts stay at its commit, where ``make release-2.0`` rebuilds 2.0, and ``make release-3.0`` rebuilds and signs off 3.0 from that commit in a git worktree under ``build/`` (run 30). Release 4.0 keeps the pin order but not the die or the pin positions, so a chip designed with 3.0 or earlier takes it with a new placement of the block, a new TopMetal2 grid over its straps, all masks new, the 4.0 views and ``clk`` at 148.5 MHz. The views and scripts of 4.0 and 4.1 stay at ``5f9f038``, whose ``make release-3.0`` reaches 3.0 and every release before.

Pins
----

The tables below are generated by ``flow/pin_table.py`` from the routed DEF, with the LEF for the outline (``python3 flow/pin_table.py --def build/flow/results/6_final.def --lef build/handoff/khanka_dve.lef``), on the 4.0 layout at ``5f9f038``. Release 4.1 has the same pins. The 5.0 pins are given by ``views/khanka_dve.lef`` (section Release 5.0 in the 2:1 slot).

.. generated by flow/pin_table.py from the routed DEF and the LEF; do not edit

The die is 1374.36 x 926.10 um with its origin at the south-west corner. Its 220 signal pins lie on the edges (84 on the north, 34 on the east, 20 on the south, 82 on the west). The position is the pin centre in um, along x on the north and south edges and along y on the east and west edges.

=====  ====================  =========  ======  ========
edge   pin                   direction  layer   position
=====  ====================  =========  ======  ========
north  ``fs_req_valid``      output     Metal2  710.88
north  ``fs_req_tile_y[7]``  output     Metal2  711.84
north  ``fs_req_tile_y[6]``  output     Metal2  712.80
north  ``fs_req_tile_y[5]``  output     Metal2  713.76
north  ``fs_req_tile_y[4]``  output     Metal2  714.72
north  ``fs_req_tile_y[3]``  output     Metal2  715.68
north  ``fs_req_tile_y[2]``  output     Metal2  716.64
north  ``fs_req_tile_y[1]``  output     Metal2  717.60
north  ``fs_req_tile_y[0]``  output     Metal2  718.56
north  ``fs_req_tile_x[7]``  output     Metal2  719.52
north  ``fs_req_tile_x[6]``  output     Metal2  720.48
north  ``fs_req_tile_x[5]``  output     Metal2  721.44
north  ``fs_req_tile_x[4]``  output     Metal2  722.40
north  ``fs_req_tile_x[3]``  output     Metal2  723.36
north  ``fs_req_tile_x[2]``  output     Metal2  724.32
north  ``fs_req_tile_x[1]``  output     Metal2  725.28
north  ``fs_req_tile_x[0]``  output     Metal2  726.24
north  ``fs_req_ready``      input      Metal2  727.20
north  ``fs_data_valid``     input      Metal2  728.16
north  ``fs_data_ready``     output     Metal2  729.12
north  ``fs_data[9]``        input      Metal2  730.08
north  ``fs_data[8]``        input      Metal2  731.04
north  ``fs_data[7]``        input      Metal2  732.00
north  ``fs_data[6]``        input      Metal2  732.96
north  ``fs_data[63]``       input      Metal2  733.92
north  ``fs_data[62]``       input      Metal2  734.88
north  ``fs_data[61]``       input      Metal2  735.84
north  ``fs_data[60]``       input      Metal2  736.80
north  ``fs_data[5]``        input      Metal2  737.76
north  ``fs_data[59]``       input      Metal2  738.72
north  ``fs_data[58]``       input      Metal2  739.68
north  ``fs_data[57]``       input      Metal2  740.64
north  ``fs_data[56]``       input      Metal2  741.60
north  ``fs_data[55]``       input      Metal2  742.56
north  ``fs_data[54]``       input      Metal2  743.52
north  ``fs_data[53]``       input      Metal2  744.48
north  ``fs_data[52]``       input      Metal2  745.44
north  ``fs_data[51]``       input      Metal2  746.40
north  ``fs_data[50]``       input      Metal2  747.36
north  ``fs_data[4]``        input      Metal2  748.32
north  ``fs_data[49]``       input      Metal2  749.28
north  ``fs_data[48]``       input      Metal2  750.24
north  ``fs_data[47]``       input      Metal2  751.20
north  ``fs_data[46]``       input      Metal2  752.16
north  ``fs_data[45]``       input      Metal2  753.12
north  ``fs_data[44]``       input      Metal2  754.08
north  ``fs_data[43]``       input      Metal2  755.04
north  ``fs_data[42]``       input      Metal2  756.00
north  ``fs_data[41]``       input      Metal2  756.96
north  ``fs_data[40]``       input      Metal2  757.92
north  ``fs_data[3]``        input      Metal2  758.88
north  ``fs_data[39]``       input      Metal2  759.84
north  ``fs_data[38]``       input      Metal2  760.80
north  ``fs_data[37]``       input      Metal2  761.76
north  ``fs_data[36]``       input      Metal2  762.72
north  ``fs_data[35]``       input      Metal2  763.68
north  ``fs_data[34]``       input      Metal2  764.64
north  ``fs_data[33]``       input      Metal2  765.60
north  ``fs_data[32]``       input      Metal2  766.56
north  ``fs_data[31]``       input      Metal2  767.52
north  ``fs_data[30]``       input      Metal2  768.48
north  ``fs_data[2]``        input      Metal2  769.44
north  ``fs_data[29]``       input      Metal2  770.40
north  ``fs_data[28]``       input      Metal2  771.36
north  ``fs_data[27]``       input      Metal2  772.32
north  ``fs_data[26]``       input      Metal2  773.28
north  ``fs_data[25]``       input      Metal2  774.24
north  ``fs_data[24]``       input      Metal2  775.20
north  ``fs_data[23]``       input      Metal2  776.16
north  ``fs_data[22]``       input      Metal2  777.12
north  ``fs_data[21]``       input      Metal2  778.08
north  ``fs_data[20]``       input      Metal2  779.04
north  ``fs_data[1]``        input      Metal2  780.00
north  ``fs_data[0]``        input      Metal2  780.96
north  ``fs_data[19]``       input      Metal2  781.92
north  ``fs_data[18]``       input      Metal2  782.88
north  ``fs_data[17]``       input      Metal2  783.84
north  ``fs_data[16]``       input      Metal2  784.80
north  ``fs_data[15]``       input      Metal2  785.76
north  ``fs_data[14]``       input      Metal2  786.72
north  ``fs_data[13]``       input      Metal2  787.68
north  ``fs_data[12]``       input      Metal2  788.64
north  ``fs_data[11]``       input      Metal2  789.60
north  ``fs_data[10]``       input      Metal2  790.56
east   ``px_data[22]``       output     Metal3  376.74
east   ``px_data[29]``       output     Metal3  381.36
east   ``px_data[24]``       output     Metal3  387.24
east   ``px_data[26]``       output     Metal3  388.08
east   ``px_data[25]``       output     Metal3  394.80
east   ``px_data[27]``       output     Metal3  401.52
east   ``px_ready``          input      Metal3  410.34
east   ``px_field_end``      output     Metal3  411.18
east   ``px_valid``          output     Metal3  411.60
east   ``px_data[28]``       output     Metal3  415.38
east   ``px_data[23]``       output     Metal3  422.94
east   ``px_data[7]``        output     Metal3  433.86
east   ``px_line_end``       output     Metal3  435.54
east   ``px_data[6]``        output     Metal3  442.26
east   ``px_data[9]``        output     Metal3  449.40
east   ``px_data[4]``        output     Metal3  456.12
east   ``px_data[1]``        output     Metal3  458.64
east   ``px_data[0]``        output     Metal3  462.84
east   ``px_data[20]``       output     Metal3  469.56
east   ``px_data[2]``        output     Metal3  478.38
east   ``px_data[17]``       output     Metal3  482.16
east   ``px_data[12]``       output     Metal3  488.88
east   ``px_data[21]``       output     Metal3  494.34
east   ``px_data[14]``       output     Metal3  499.80
east   ``px_data[15]``       output     Metal3  504.84
east   ``px_data[5]``        output     Metal3  509.46
east   ``px_data[13]``       output     Metal3  514.50
east   ``px_data[16]``       output     Metal3  523.32
east   ``px_data[10]``       output     Metal3  526.26
east   ``px_data[18]``       output     Metal3  535.08
east   ``px_data[11]``       output     Metal3  536.76
east   ``px_data[8]``        output     Metal3  543.90
east   ``px_data[3]``        output     Metal3  545.58
east   ``px_data[19]``       output     Metal3  550.62
south  ``scan_in[0]``        input      Metal2  288.00
south  ``scan_out[0]``       output     Metal2  288.96
south  ``scan_in[1]``        input      Metal2  289.92
south  ``scan_in[7]``        input      Metal2  290.88
south  ``scan_out[1]``       output     Metal2  302.40
south  ``scan_in[2]``        input      Metal2  393.60
south  ``scan_out[2]``       output     Metal2  412.80
south  ``scan_in[3]``        input      Metal2  492.48
south  ``scan_out[3]``       output     Metal2  553.92
south  ``scan_in[4]``        input      Metal2  576.00
south  ``scan_out[7]``       output     Metal2  577.92
south  ``scan_en``           input      Metal2  578.88
south  ``scan_out[4]``       output     Metal2  635.52
south  ``test_mode``         input      Metal2  662.40
south  ``scan_out[5]``       output     Metal2  663.36
south  ``scan_in[5]``        input      Metal2  664.32
south  ``rst_n``             input      Metal2  665.28
south  ``scan_in[6]``        input      Metal2  666.24
south  ``scan_out[6]``       output     Metal2  667.20
south  ``clk``               input      Metal2  687.36
west   ``cfg_ack``           output     Metal3  429.24
west   ``cfg_addr[0]``       input      Metal3  430.08
west   ``cfg_addr[10]``      input      Metal3  430.92
west   ``cfg_addr[11]``      input      Metal3  431.76
west   ``cfg_addr[1]``       input      Metal3  432.60
west   ``cfg_addr[2]``       input      Metal3  433.44
west   ``cfg_addr[3]``       input      Metal3  434.28
west   ``cfg_addr[4]``       input      Metal3  435.12
west   ``cfg_addr[5]``       input      Metal3  435.96
west   ``cfg_addr[6]``       input      Metal3  436.80
west   ``cfg_addr[7]``       input      Metal3  437.64
west   ``cfg_addr[8]``       input      Metal3  438.48
west   ``cfg_addr[9]``       input      Metal3  439.32
west   ``cfg_clk``           input      Metal3  440.16
west   ``cfg_rdata[0]``      output     Metal3  441.00
west   ``cfg_rdata[10]``     output     Metal3  441.84
west   ``cfg_rdata[11]``     output     Metal3  442.68
west   ``cfg_rdata[12]``     output     Metal3  443.52
west   ``cfg_rdata[13]``     output     Metal3  444.36
west   ``cfg_rdata[14]``     output     Metal3  445.20
west   ``cfg_rdata[15]``     output     Metal3  446.04
west   ``cfg_rdata[16]``     output     Metal3  446.88
west   ``cfg_rdata[17]``     output     Metal3  447.72
west   ``cfg_rdata[18]``     output     Metal3  448.56
west   ``cfg_rdata[19]``     output     Metal3  449.40
west   ``cfg_rdata[1]``      output     Metal3  450.24
west   ``cfg_rdata[20]``     output     Metal3  451.08
west   ``cfg_rdata[21]``     output     Metal3  451.92
west   ``cfg_rdata[22]``     output     Metal3  452.76
west   ``cfg_rdata[23]``     output     Metal3  453.60
west   ``cfg_rdata[24]``     output     Metal3  454.44
west   ``cfg_rdata[25]``     output     Metal3  455.28
west   ``cfg_rdata[26]``     output     Metal3  456.12
west   ``cfg_rdata[27]``     output     Metal3  456.96
west   ``cfg_rdata[28]``     output     Metal3  457.80
west   ``cfg_rdata[29]``     output     Metal3  458.64
west   ``cfg_rdata[2]``      output     Metal3  459.48
west   ``cfg_rdata[30]``     output     Metal3  459.90
west   ``cfg_rdata[31]``     output     Metal3  461.16
west   ``cfg_rdata[3]``      output     Metal3  462.00
west   ``cfg_rdata[4]``      output     Metal3  462.84
west   ``cfg_rdata[5]``      output     Metal3  463.68
west   ``cfg_rdata[6]``      output     Metal3  464.52
west   ``cfg_rdata[7]``      output     Metal3  465.36
west   ``cfg_rdata[8]``      output     Metal3  466.20
west   ``cfg_rdata[9]``      output     Metal3  467.04
west   ``cfg_req``           input      Metal3  467.88
west   ``cfg_rst_n``         input      Metal3  468.72
west   ``cfg_wdata[0]``      input      Metal3  469.14
west   ``cfg_wdata[10]``     input      Metal3  470.40
west   ``cfg_wdata[11]``     input      Metal3  471.24
west   ``cfg_wdata[12]``     input      Metal3  472.08
west   ``cfg_wdata[13]``     input      Metal3  472.92
west   ``cfg_wdata[14]``     input      Metal3  473.76
west   ``cfg_wdata[15]``     input      Metal3  474.18
west   ``cfg_wdata[16]``     input      Metal3  475.44
west   ``cfg_wdata[17]``     input      Metal3  476.28
west   ``cfg_wdata[18]``     input      Metal3  477.12
west   ``cfg_wdata[19]``     input      Metal3  477.96
west   ``cfg_wdata[1]``      input      Metal3  478.80
west   ``cfg_wdata[20]``     input      Metal3  479.64
west   ``cfg_wdata[21]``     input      Metal3  480.48
west   ``cfg_wdata[22]``     input      Metal3  480.90
west   ``cfg_wdata[23]``     input      Metal3  482.16
west   ``cfg_wdata[24]``     input      Metal3  483.00
west   ``cfg_wdata[25]``     input      Metal3  483.42
west   ``cfg_wdata[26]``     input      Metal3  484.68
west   ``cfg_wdata[27]``     input      Metal3  485.52
west   ``cfg_wdata[28]``     input      Metal3  486.36
west   ``cfg_wdata[29]``     input      Metal3  487.20
west   ``cfg_wdata[2]``      input      Metal3  488.04
west   ``cfg_wdata[30]``     input      Metal3  488.88
west   ``cfg_wdata[31]``     input      Metal3  489.72
west   ``cfg_wdata[3]``      input      Metal3  490.14
west   ``cfg_wdata[4]``      input      Metal3  491.40
west   ``cfg_wdata[5]``      input      Metal3  492.24
west   ``cfg_wdata[6]``      input      Metal3  492.66
west   ``cfg_wdata[7]``      input      Metal3  493.92
west   ``cfg_wdata[8]``      input      Metal3  494.76
west   ``cfg_wdata[9]``      input      Metal3  495.18
west   ``cfg_write``         input      Metal3  496.44
west   ``field_start``       input      Metal3  497.28
=====  ====================  =========  ======  ========

The supply pins are straps across the block. The first and last give the centre of the outermost straps in um, along x for vertical straps and along y for horizontal ones.

=======  ======  =========  ========  =====  =====  =====  =====  =======
pin      use     layer      straps    count  width  pitch  first  last
=======  ======  =========  ========  =====  =====  =====  =====  =======
``VDD``  power   TopMetal1  vertical  35     2.20   37.80  44.02  1329.22
``VSS``  ground  TopMetal1  vertical  36     2.20   37.80  25.12  1348.12
=======  ======  =========  ========  =====  =====  =====  =====  =======
