Khanka-DVE physical design
==========================

``khanka_dve`` is laid out flat in IHP SG13G2 with four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` SRAMs in a column near the east edge. Signals route on Metal2 to Metal5, the supply grid ends on TopMetal1, and TopMetal2 carries nothing. The tools and the make targets of every step are listed in *Tools*, section Steps. Figures below name the run record that measured them.

Outline
-------

The core is sized from the netlist at the floorplan, with every flop counted at the size of its scan twin:

    core area = (cell area + macro area) / 0.53, width : height = 3 : 2

============================ ========================= ==============================
quantity                     value                     source
============================ ========================= ==============================
cell area with scan twins    474,876 um2               netlist at FOLD_STAGES = 2
macro area                   385,067 um2               4 x 702.83 x 136.97 um
core                         1,560.48 x 1,039.50 um    275 rows of 3,251 sites
core margin                  11.34 um                  3 rows
die                          1,583.64 x 1,062.18 um
============================ ========================= ==============================

The derived core is 1,560.96 um wide, and the rows fill the 3,251 whole sites inside it. With that rounding the starting utilization is 52.9%. Scan-enable buffers, the clock tree and timing repair add cells after that. The utilization check holds the floorplan within 0.5 points of 53% and the placement between the floorplan's figure and 58%, since beyond 5 points of growth the outline no longer follows its derivation and must be set again.

============================ ========== =====================================
stage                        util.      run
============================ ========== =====================================
floorplan                    52.9%      *Whole sign-off with the changed lock*
placed                       55.2%      *Whole sign-off with the changed lock*
routed, without fill         56.7%      *Whole sign-off with the changed lock*
============================ ========== =====================================

Macro column
------------

The column's west edge stands at x = 828.96 um, which leaves a 40 um gutter to the east core edge. Each macro has a 10 um keep-out on its sides, and the whole gutter is kept free of cells. The height beside the macros is shared as channel A, middle region and channel B in the ratio 1:2:1, each edge on a row.

========== ============ =========== ======================================
bank       y (um)       orient.     pins
========== ============ =========== ======================================
0          913.87       R0          south, into channel A
1          653.94       MX          north, into channel A
2          272.16       R0          south, into channel B
3          11.34        MX          north, into channel B
========== ============ =========== ======================================

The slice registers of ``flow/slice_plan.tcl`` are placed FIRM at their sites before global placement and stay there to the end of the flow: legalization moves other cells round them, and repair sizes them in place. The plan leaves a free site between neighbouring capture registers, so that ``sg13g2_sdfrbpq_2`` fits. After routing every slice register is on its site (*Slice registers held, fast-corner estimates and the post-route ECO*). Released for legalization, as before that run, they moved up to 5.46 row heights across.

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
============================ =========== =========== =====================================

Clock tree
----------

``clk`` enters at the centre of the south edge. A designed trunk carries it north to the core centre: a root buffer (``u_clk_trunk_root``, ``sg13g2_buf_8``) at the pin and a spine to a buffer at the centre (``u_clk_trunk_centre``, at 791.8, 531.1 um). Both trunk cells are placed by script and held, and every sink of ``clk`` hangs on the centre buffer. The tree builder repeats the spine with four inverters and builds the balanced tree from the centre, gated branches included, with leaf clusters of at most 8 sinks (IHP's fanout limit) and 60 um across. The trunk and every tree level that reaches no register or macro pin are routed on Metal4 and Metal5.

Each SRAM's ``B_CLK`` hangs on the free tree, while its capture registers sit behind a clock gate. After the tree, ``sg13g2_buf_2`` cells are put before ``B_CLK`` until it is at most 0.1 ns ahead of its capture registers at nominal delay, which keeps the read path's 1 ns of wire.

============================================= ===================== =====================================
figure, slow corner, extracted parasitics     value                 limit
============================================= ===================== =====================================
``clk`` insertion delay, derated              1.813 to 2.332 ns     2.7 ns
``clk`` skew, derated                         0.519 ns              0.6 ns
``cfg_clk`` insertion delay, derated          0.372 to 0.419 ns     2.7 ns
``B_CLK`` to capture registers, widest gap    0.151 ns (bank 1)     0.2 ns
buffers before ``B_CLK``                      5
============================================= ===================== =====================================

The figures are from the run *Whole sign-off with the changed lock*, with the slow SPEF of the hand-off views. The insertion delay and skew carry the 5% derates (early and late), and the ``B_CLK`` gaps are at nominal delay. The sign-off tool's own figures for the same layout are a mean arrival of 2.123 ns and a skew of 0.136 ns between registers that share a path. An H-tree of sixteen taps above the builder, tried first, left the gated branches unbalanced (*Clock trunk*).

Repair after the tree
---------------------

The constraints are read again once the tree is built, so that the port budgets count from the tree. Setup is repaired first, with the stall path free to be sized and buffered. The nets of the stall path are then held: the fan-in of every ``B_MEN`` and of every clock-gate enable, back to registers and ports, which takes in the global enable ``u_cache_ctrl`` ``pipe_en`` and its tree. Hold repair then pads ``A_DIN``, ``A_BM`` and the SRAM address pins with a margin of 0.1 ns. The hold on the nets stays for the repair after global routing and for the ECO.

The platform's wire estimates serve both corners, but extraction at the fast corner gives about three quarters of their wire capacitance, so the repair saw the data into the SRAMs later than sign-off does and the margin shrank to 46 ps after routing. The repairs after the tree and after global routing therefore time the fast corner with its estimates scaled to 0.75 (``flow/fast_rc.tcl``). A check after the tree and after routing fails if a delay cell or hold buffer drives any net of the stall path.

Post-route ECO
--------------

The ``eco`` stage (``make route-eco``) repairs the routed database on parasitics extracted from it at both corners (the kit's nominal rules scaled by 1.12 and 0.88, as sign-off scales its corners). It repairs slew and capacitance, then setup to a margin of 0.4 ns (``ECO_SETUP_MARGIN``) and hold to 0.1 ns, with the stall nets held. After legalization the wires of every net whose cells were added, sized or moved are removed, and those nets are routed again by incremental global and detailed routing. Antennas are repaired, the rows are filled again and ``6_1_fill.odb`` is written, which the final report and the GDS merge read. The stage then extracts its own result and reports both (``eco_before.txt`` and ``eco_after.txt`` in the reports). Every later ECO goes through the same script, which rebuilds by content like the other stages.

================================ ============ ============ ============
ECO's own timing, extracted      setup        hold         SRAM inputs
================================ ============ ============ ============
before                           0.103 ns     0.051 ns     0.051 ns
after                            0.369 ns     0.112 ns     0.153 ns
================================ ============ ============ ============

The repair sized 44 cells for setup and added 771 hold buffers, most in front of scan inputs. The figures are from *Slice registers held, fast-corner estimates and the post-route ECO*.

Field-overrun ECO (release 1.1)
-------------------------------

Release 1.1 adds ``STATUS`` bit 4 ``OVERRUN`` and the new ``ID`` as an ECO on the routed database of release 1.0, which ``make`` still builds unchanged. The RTL, model and testbench changes are patches in ``eco/field_overrun`` that ``make eco`` applies to a copy under ``build/eco``; the copy is synthesized for the equivalence checks and sign-off, and ``eco/field_overrun/layout.tcl`` edits ``6_final.odb`` of 1.0 by name. It adds 19 cells and no existing cell moves:

=================================== ======================================================= =====
group                               cells                                                   count
=================================== ======================================================= =====
``OVERRUN`` flip-flop               ``sg13g2_sdfrbpq_1`` beside ``START_PENDING``, on its     1
                                    clock leaf, reset net and scan enable
set and clear                       start event and ``FIELD_ACTIVE``, clear kept unless set  3
address decode and access strobe    ``held_addr`` 11 to 2 at zero, ``ID``, ``STATUS`` and      10
                                    ``CONTROL`` bit 2 selects, ``reg_access``
address buffers                     bits 0 and 1 already drive 6 loads each                  2
read data                           ``ID`` bits 0 and 1, ``STATUS`` bit 4, in front of the   3
                                    ``read_data`` flip-flops' D pins
=================================== ======================================================= =====

The start registers ``start_sample`` and ``start_last`` reset to 1 and their flip-flops hold the complement, which the set gate takes into account. Each new cell goes into the nearest run of fill cells in a row that is wide enough, beside the register it feeds or else at the centre of the cells its nets join; those fill cells are removed and the gaps filled again with new names. The new flip-flop is stitched into chain 5 after ``START_PENDING``, which makes that chain 486 long. Timing repair may then touch only the new cells and nets, since every other cell and net is held for it, with the stall nets among them; it found nothing to do. The 45 nets that the new cells join lose their wires and are routed again by incremental global and detailed routing, followed by antenna repair, fill, the final report and the GDS merge of the flow. The whole ECO takes about a minute after the 1.0 layout. Its figures are in *Field-overrun ECO on the release 1.0 layout* (run 14 in ``runs/``).

Spare cells (release 1.2)
-------------------------

Release 1.2 places spare cells into free sites of the routed 1.1 layout, so that a later logic change can be made in the metal and via masks alone. The function is that of 1.1. ``eco/spare_cells/plan.py`` derives the cluster points from the 1.1 layout and writes ``eco/spare_cells/plan.txt``, which is committed, and ``eco/spare_cells/layout.tcl`` (``make spare``) places that plan into the 1.1 ``6_final.odb`` without moving any of its cells. The figures below are from *Spare cells on the release 1.1 layout* (run 16 in ``runs/``).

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

A spare in a path adds its own delay and two wires, from the net's driver to the spare and from the spare to the load. ``flow/spare_whatif.tcl`` measures it on the 1.2 layout (``make spare-reach``). In each of six units it takes the register with the least D slack at or above 0.98 ns, puts a spare of each gate kind at about 40, 80, 120 and 165 um between the D net and the D pin, and times the path at the slow corner with placement estimates scaled by 1.12, as extraction scales that corner. Over the 288 cases the added delay stays within

    delay = 0.11 ns + 6.5 ps/um x d

where d is the larger of the spare's distances to the driver and to the load. The three-input gates and ``xor2_1`` are the slowest, since their output slew also raises the setup time of the register behind them (``nand3_1`` added 1.32 ns at 194 um). A further 0.1 ns is kept back for the derates on the new cells and for the difference between estimates and extraction, so a path with slack S can take a spare up to (S - 0.21 ns) / 6.5 ps/um away.

The paths that a change touches run into and out of the registers that it changes, so each register counts with the worse of its D and Q slack (``make spare-slack`` on the 1.1 layout):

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

The last column counts the registers whose slack covers the delay of a spare gate of every kind from its actual nearest cluster (``flow/spare_reach.py``), which the extra points over the configuration registers and the cache controller bring closer. The registers left over, most of them in the fold stages, the resampler and the output stage, take a spare only if the change also removes logic from the path. The stall path out of the cache controller (0.327 ns) is one of them. A denser grid does not fit: the spares take 1.0 point of utilization, and the placed utilization is then 57.73% against the 58% that the utilization check allows.

Grid
~~~~

=================== ======== ==============================================================================
points              clusters rule
=================== ======== ==============================================================================
base                62       checkerboard at 125 um west of the column, outer points moved onto the edge
channels            48       along each SRAM channel at 62.5 um, types alternating, two rows in the middle region
configuration       12       half-offset points over the middle 80% of ``u_cfg_regs`` and ``u_cfg_port``
cache controller    4        half-offset points over the middle 80% of ``u_cache_ctrl``
edges               12       where a logic cell was still over one pitch from a type
=================== ======== ==============================================================================

A point with no logic cell within one pitch is dropped, which leaves the empty north-west and south-west corners without clusters. Two points moved by up to 30 um, because the fill within 40 um could not take the cluster. No spare stands on a planned slice site (with room for ``sdfrbpq_2`` and a site on either side), within 10 um of an SRAM or in the gutter, within 10 um of the trunk buffers, or within 10 um of the core edge, where the pins are reached.

The plan has 138 clusters, 69 of each type, with 966 spares and 276 tie cells (1,242 cells). The spares are 2.7% of the 35,772 logic cells of the 1.1 layout (cells other than fill, ties, antenna diodes and SRAMs). All 1,242 cells take 16,150 um2, which is 2.65% of the 608,760 um2 of fill in 1.1. Their leakage is 0.22 uW at the typical corner and 0.92 uW at the slow one, from the Liberty tables.

Placement, names and checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO takes each cluster's tie cells first and then its spares, widest first, each into the nearest run of fill cells wide enough, as ``plan.py`` checked that they fit. The spares are named ``spare_<cluster>_<index>`` and the ties ``tie_<cluster>_lo`` and ``tie_<cluster>_hi``, which drive the nets ``spare_<cluster>_lo`` and ``spare_<cluster>_hi``. The kit cell is the master, so ``get_cells spare_* -filter "ref_name == sg13g2_nand2_1"`` finds every spare NAND. Spares, ties and tie nets are marked do-not-touch, so a repair leaves them alone. The 276 tie nets are the only new nets, and they are routed by incremental global and detailed routing, followed by antenna repair and fill. The detailed router also moved the wires of 258 neighbouring nets out of their way, 7 of them clock leaf nets and 22 scan-enable nets.

``make spare-check`` reads the routed layout and the plan. It fails when a planned cell is missing or farther than 40 um from its cluster point, when a spare input is not on its cluster's tie net of the planned level, when a spare output is connected, or when a logic cell lies beyond 165 um from every spare of some kit cell, and it prints the largest such distance for each kit cell. ``make spare-check-fail`` runs it on a bad copy for each of these faults. The spare table (``views/spare_cells/khanka_dve_spares.txt``) is a hand-off view.

Using a spare
~~~~~~~~~~~~~

A metal-only change first clears the do-not-touch mark of the spares it uses and of their tie nets, since the database refuses to reconnect a marked cell or net. An input that the change leaves unused stays on its tie net. Moving an input to the other tie level puts a ninth load on that net unless the same change frees one there, so the tie levels above are chosen to make that unnecessary.

Spare flip-flops are outside the scan chains in 1.2, so the chains keep the lengths of 1.1. A change that uses one must

- take its ``CLK`` off the tie net onto a clock leaf net of the same clock and clock gate as the registers it works with, with fewer than 8 sinks. The configuration registers, the cache controller and the output stage are on the free-running ``clk``, where 237 of the 276 leaf nets have room; the nearest is a median 55 um from an R cluster, and within 60 um of 38 of the 69. The other units are behind clock gates, whose leaves the change must search in the same way.
- join ``RESET_B`` to the reset net of those registers, at a buffer below the fanout limit, and ``SCE`` to the local scan-enable net.
- put ``SCD`` and ``Q`` between two neighbouring flip-flops of one chain of the same clock, which makes that chain one longer and adds one link to shift timing.

The leaf gains one sink and its latency grows. In the review's what-ifs a join to a nearby leaf moved its latency by 10 ps, and one to a leaf 189 um away by 95 ps (design review, row S15), against the 0.074 ns left below the 0.6 ns skew limit, so such a change must run the clock check again. The next change is judged with ``[frozen]`` keeping ``base_layers``, and its ``clock_tree`` entry lists the flip-flop under ``except``, as release 1.1 listed ``OVERRUN``.

Metal-only change (release 1.3)
-------------------------------

Release 1.3 changes two things in the configuration registers, in the metal and via masks of the routed 1.2 layout alone: a start event in the cycle of a swap sets ``OVERRUN``, and ``ID`` reads 0x4B44_5603 (interface document, sections Registers and Coefficient sets and field start). No cell is added, removed, moved or resized, and the fill stays where it is. The RTL, model and testbench changes are patches in ``eco/overrun_swap``, applied after those of 1.1 to a copy under ``build/eco`` (``make metal-copy``), which is synthesized for the equivalence checks and sign-off.

The gate-level change
~~~~~~~~~~~~~~~~~~~~~

The synthesized 1.3 copy builds ``OVERRUN``'s set term as an ``o21ai`` of ``FIELD_ACTIVE``, ``START_PENDING`` and the start event, and takes read data bit 0 from the 1.0 read multiplexer, in which ``ID`` bit 0 is 1. The equivalence run of the 1.2 routed netlist against the 1.3 RTL (``make metal-cones``) ends NOT-EQUIVALENT at ``cfg_rdata[0]`` and names the ``OVERRUN`` register and the 1.1 gates in front of it. In 1.2 the set term is the 1.1 ``nand3b`` of the two start samples and ``FIELD_ACTIVE``, which the 1.1 ``nand2`` joins with the keep term into ``OVERRUN``'s D, and read data bit 0 passes a 1.1 ``nor2b`` that forces it to 0 while ``ID`` is read.

The swap is ``START_PENDING`` and not ``FIELD_ACTIVE``, so ``FIELD_ACTIVE`` or ``START_PENDING`` equals ``FIELD_ACTIVE`` or swap, and the new set term is the old one or a start event in the swap cycle. The change therefore keeps the 1.1 gates and adds that second term:

=================================== ========================================================================
cell                                change
=================================== ========================================================================
spare ``sg13g2_inv_1``              A from the start event's complement (``u_cfg_regs._2516_``, the
                                    ``nand2b`` of the two start samples), Y the start event
spare ``sg13g2_nand2_1``            A the start event, B the swap (``net133``), Y the new set term's
                                    complement
spare ``sg13g2_nand3_1``            A the 1.1 set term, B the 1.1 keep term, C the new term; Y into
                                    ``OVERRUN``'s D, in place of the 1.1 ``nand2``
``u_cfg_regs.overrun`` D            from ``eco_overrun_overrun_next`` to the ``nand3``
``u_cfg_port.read_data[0]`` D       from the 1.1 ``nor2b`` to the 1.0 read data of bit 0 (``u_cfg_port._0200_``)
=================================== ========================================================================

The outputs of the two 1.1 gates that no longer feed anything, ``eco_overrun_overrun_next`` and ``eco_overrun_read_data_0``, are left open and their nets removed; the gates keep their inputs. The change reads five nets of 1.2 (``u_cfg_regs._2516_``, ``net133``, ``eco_overrun_overrun_set_n``, ``eco_overrun_overrun_keep_n`` and ``u_cfg_port._0200_``), and moves two register pins and nine spare pins: six inputs off their tie nets and three outputs that had no net. Repair made three copies of the swap's last inverter, and the change takes the one nearest the 1.1 set gate (``rebuffer133``, which also drives ``FIELD_GO``), so that copy goes from six loads to seven, within the limit of 8.

A single spare would have done: a ``nand2`` of ``FIELD_ACTIVE``'s complement and the swap's complement is ``FIELD_ACTIVE`` or ``START_PENDING``, and could take the 1.1 set gate's third input. That moves a pin off ``FIELD_ACTIVE``'s net, whose wire must then be routed again, and that wire has Metal5, as the swap complement's and ``START_PENDING``'s have. The three-spare change only adds pins to nets of 1.2, apart from the cluster's tie nets, so their wires can stay.

Spares and their reach
~~~~~~~~~~~~~~~~~~~~~~

``eco/overrun_swap/change.tcl`` finds every cell and net by query: the registers by name, the start samples' ``nand2b`` and the swap's inverters by their connections to those registers, the 1.1 gates by name, and the spares by their ``spare_*`` names and kit cell. The three spares come from one G cluster, the nearest to ``OVERRUN``, whose keep term has the least slack, in which each spare lies within the plan's reach of 165 um (``METAL_REACH_UM``) of what it joins. The distance is taken to the nearest shape of the wire of each 1.2 net, since such a net keeps its wire and takes a branch, and to ``OVERRUN`` for the ``nand3``'s output. A spare whose pin lies under wire that the change must hold (see Routing of the change) is passed over. That rules out clusters c014 and c062, and cluster c064 is taken:

========================= ===================================================================================
spare                     distances
========================= ===================================================================================
``spare_c064_00`` inv     116.1 um to the wire of ``u_cfg_regs._2516_``, 12.1 um to the ``nand2``
``spare_c064_03`` nand2   100.9 um to the wire of ``net133``, 9.7 um to the ``nand3``
``spare_c064_05`` nand3   138.3 um and 139.3 um to the wires of the set and keep terms, 130.6 um to ``OVERRUN``
========================= ===================================================================================

The what-if (``make metal-whatif``, ``eco/overrun_swap/whatif.tcl``) makes the change on the 1.2 database and times the changed paths before and after it, at the slow corner with placement estimates scaled by 1.12, setup only:

=================================== ============ ============ ===========================================
path                                1.2          1.3          note
=================================== ============ ============ ===========================================
into ``OVERRUN`` (the keep term)    2.516 ns     1.358 ns     through the ``nand3``, 139 um and 131 um
through the 1.1 set term            5.562 ns     4.788 ns
through the start event             5.463 ns     5.001 ns     through all three spares
through the swap                    2.417 ns     2.287 ns     into the cache controller; 3.050 ns
                                                              through the ``nand2``
into ``read_data[0]``               1.699 ns     1.888 ns     the 1.1 ``nor2b`` is left out of the path
=================================== ============ ============ ===========================================

The spare plan's envelope of 0.11 ns + 6.5 ps/um for each spare, with its 0.1 ns reserve, asks 1.96 ns of the keep term for its 270 um of new wire, which the 2.516 ns cover. Hold is not timed by the what-if; the run record gives it from the routed change at the fast corner, including the path from ``read_data[0]`` to itself, which the change shortens (design review, row S19).

Routing of the change
~~~~~~~~~~~~~~~~~~~~~

A metal fix costs one mask for each layer that it alters, so the change is routed on the lowest layers that close. ``eco/overrun_swap/layout.tcl`` keeps the wire of every net that only gains a pin and lets the router add a branch to it. Only the nets that lose a pin (the cluster's two tie nets) and the three new nets are routed again in full, by incremental global and detailed routing on Metal2 and Metal3 (``METAL_TOP_LAYER``), with Metal1 for pin access. The tie nets of c064 lie on Metal1 to Metal3, so Via3 and everything above keep every shape. A first layout, which routed every changed net again in full on Metal2 to Metal4, altered seven masks (design review, row S20).

The detailed router moves wires of neighbouring nets out of a new wire's way, also nets marked do-not-touch, and may take them to any layer of their guides. Every net near the changed nets' guides whose wire or guides reach above Metal3 therefore lends its wire to the database while the same shapes stand as special wiring, which the router never moves, and takes it back after routing; the script fails unless each wire comes back whole. The other neighbours may move, on Metal1 to Metal3. Antennas are checked after routing, and a violation stops the script, since a repair diode would be a new cell. Fill is neither removed nor placed again.

The layout changed 12 nets, moved no neighbour and took about two minutes after the 1.2 layout; its figures and sign-off are in *Metal-only change on the release 1.2 layout* (run 18 in ``runs/``), and ``doc/layout_1_3_change.png`` (``make metal-image``) shows the wires of the ``OVERRUN`` change alone over the cells.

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

===================== =================================================================================================================================================================== ================
target                what fails                                                                                                                                                          limit
===================== =================================================================================================================================================================== ================
``grid-check``        a supply net not connected, or its static drop over the limit                                                                                                       3%
``stall-check``       a delay cell or hold buffer on the stall path                                                                                                                       none
``slice-check``       a slice register further from its site than the limit, across or up                                                                                                 7.56 um
``clock-check``       insertion delay or skew of a clock, or a ``B_CLK`` against any of its capture registers                                                                             2.7, 0.6, 0.2 ns
``utilization-check`` the outline's ratio, the floorplan's or the placement's utilization                                                                                                 3:2, 53%
``view-check``        a port's setup, hold or clock-to-output, or a clock's latency, in a Liberty view against the routed timing; the LEF's outline, pins or obstructions against the DEF 0.5% or 5 ps
``spare-check``       a planned spare or tie missing or over 40 um from its cluster point, an input off its tie net, an output connected, a logic cell beyond reach of a kit cell         40, 165 um
``metal-spare-check`` as ``spare-check``, but a used spare's pin on another net than the change lists, and a logic cell beyond reach of a free spare is reported, not a fault        40, 165 um
===================== =================================================================================================================================================================== ================

``routed-checks-fail`` runs each of the first five on a perturbed copy of the routed design and requires each to fail, ``view-check-fail`` does so for the view check, ``spare-check-fail`` for the spare check on the 1.2 layout, and ``metal-spare-check-fail`` for the spare check on the 1.3 layout, with a used spare's input back on its tie net and a free spare's input left open.

Layout
------

.. image:: layout.png

The picture shows the routed design of release 1.2, *Spare cells on the release 1.1 layout* (run 16), without its supply grid, drawn by ``flow/layout_image.tcl`` from the 1.2 DEF as ``make layout-image`` draws the 1.0 layout. At this scale it looks as 1.0 does, since the spares and the 1.1 change take 3% of the cell area. The logic west of the column leaves the north-west and south-west corners to fill cells, since placement keeps it near the fold stages and the SRAM channels. The channels and the middle region carry dense Metal5, and the middle region's west end beside the column is the tightest spot of the global route.
