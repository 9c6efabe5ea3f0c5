Design review
=============

A plan is reviewed before the design work on it starts, and so is each later plan that changes the architecture or the layout. From release 1.3 on, each plan goes to one reviewer who had no part in it, with the requirements, the specification and the plan, and with the RTL change or the first layouts where a round had them. The reviewer works concrete cases through it and reports the faults that can be shown, each with a failing case. Faults that the project finds in a plan beforehand are rows of the same table. The plan is then fixed. Each row of the tables below gives the failing case, its severity, the fix or the reason for none, and the testbench run (``+test=NAME`` of ``tb/khanka_dve_tb.sv``), make target or layout run in ``runs/`` that covers it. Rows of releases 1.1 to 1.3 and 4.1 name targets as they stood at those releases' commits.

.. list-table::
   :header-rows: 1
   :widths: 8 76 16

   * - release
     - review and cases worked through
     - rows
   * - 1.0
     - The plan was read against the requirements before any RTL was written, by working concrete cases through it. The specification carries every fix.
     - R1 to R9
   * - 1.0
     - A later pass reread the plan for mode changes and resets.
     - R10 to R12
   * - 1.0
     - The project read its own specification.
     - S1 to S5
   * - 1.0
     - No review round is recorded. The rows are faults of the 1.0 layout flow and documents: the slice check's bound, hold into the SRAMs' ``A_DIN`` at sign-off, and outcomes missing from the interface document.
     - S6 to S8
   * - 1.1
     - No review round is recorded. The rows are faults in the field-overrun ECO: the ``OVERRUN`` outcome of a start event in the cycle of a swap, and the fanout of ``held_addr``.
     - S9 and S10
   * - 1.2
     - The spare-cell plan was reviewed in the same way as the first plan. Named changes were worked onto their nearest spares in timing what-ifs, and ties, keep-outs and leakage were counted on the layout.
     - S11 to S16
   * - 1.3
     - The metal-only change went to one reviewer who had no part in it, with the requirements, the changed rule and the ECO plan. The cases were the three edges round a swap with and without a clearing write, both resets round a swap, the gate change against the 1.2 netlist, hold on the new paths, tie loads and the masks.
     - S17 to S21
   * - 2.0
     - The plan came with five faults already found against the requirements (S22 to S26). One reviewer who had no part in it was then given the requirements, the specification, the plan and the RTL change. The cases were a register write and a swap in one cycle, a gate closed at reset release, scan shift and capture through the new gates, the stall reaching the new enables, hold on the enables, the area and the outline, the held word round fills, swaps, stalls and resets, a full output FIFO and a fill cut short, with simulations of the 2.0 RTL against the 1.3 RTL. Ten cases held, and the others are S27 to S31.
     - S22 to S26, S27 to S31
   * - 3.0
     - The plan came with five faults already found against the requirements (S32 to S36). One reviewer who had no part in it was then given the requirements, the specification, the plan, the RTL change and the first 3.0 layouts. The cases were a miss in the cycle after a hit, a stall released while a fill beat lands, the held word across a fill and a stall, reset release, scan shift and the shift-mode hold with the changed tree, the area and the outline, unknown values from the resampler change and the almost-full choice, with the 3.0 and 2.0 RTL simulated side by side through the twelve runs of the bench. Eleven cases held, and the others are S37 to S45.
     - S32 to S36, S37 to S45
   * - 4.0
     - The plan came with six faults already found against the requirements (S46 to S51), and the review of 3.0 added S52. One reviewer who had no part in it was then given the requirements, the specification, the plan, the RTL change and the first 4.0 layout. The cases were a read and a fill write meeting on one bank in any cycle (the last beat included), the repeat of the lookup, a swap and each reset during a fill, the held word and the capture registers across a fill, scan shift with the new enables, hold on ``A_MEN``, ``A_REN``, ``A_ADDR`` and ``A_DIN`` with the one clock pin, the area and the outline, the power goals and the new floorplan's paths. The 4.0 and 3.0 RTL were simulated side by side through the twelve runs of the bench in two states, and every port, enable, bank output and capture register was equal over 533,436 cycles. Six cases held, scan shift by reasoning alone. The power goals did not hold as the plan stated them, and the faults found are S53 to S56.
     - S46 to S51, S52, S53 to S56
   * - 4.1
     - The plan came with seven faults already found against the requirements (S57 to S63). One reviewer who had no part in it was then given the requirements, the specification and the plan, and read the RTL, the constraints, the kit's views and the routed 4.0 netlist. The cases were the shift-to-capture and capture-to-shift edges with ``scan_en`` changing, a gate whose enable is the stall, the SRAM pins in capture with random loads, both resets in capture, the clocking rule against the register-port crossings, the fanout and polarity of each re-driven net and the masks. No simulation or flow was run. Five cases held: the latch gates at the edges, the SRAM pins once the reference takes ``A_DOUT`` as unknown, both resets, the clocking rule, and the fanout and parity of the eleven re-driven points. The review also found that the plan put the core reset bypass on net1095, where it is on net1101. The faults and risks found are S64 to S70.
     - S57 to S63, S64 to S70
   * - 5.0
     - The plan came with ten faults already found against the requirements (S71 to S80). One reviewer who had no part in it was then given the requirements, the specification and the plan, and read the floorplan scripts, the kit's views and the 4.0 and 4.1 records. The cases were the macro arrangement against channel and routing capacity (the 4.0 column, pairs side by side and macros turned R90), the read, stall and fill paths, the keyer's pins on the shorter east edge, the clock trunk across the wider die, the ``scan_en`` tree, the feed points and the drop, the slice plan, the spares' reach, the power goals and the keep rule with the 4.1 LEF. No flow was run. The outline arithmetic, the read and fill paths, the ``scan_en`` tree, the drop at the same pitches and the edge pin density held. The faults and risks found are S81 to S90.
     - S71 to S80, S81 to S90
   * - 5.0
     - Two defects of the 5.0 RTL were found after its first layout (S91, S92), and the drop limit was found to be the whole 3% instead of the block's share (S93). The layout of the mend met two faults of its own (S94, S95), and the mend left a wrapper mutant unseen (S96). One reviewer who had no part in the mend was then given the specification and the RTL change, and worked through it a stall after a read as a miss, as the FIFO's almost-full flag and for one cycle, two stalls one moving edge apart, a stall on a bubble, ``rst_n`` and a swap during a stall, the held-word skip and a bank of weight 0 across a fill, the first pixels after reset, scan capture with the new gates, the SRAM pins and the stall path, and the assertions' guard in function. The reviewer simulated the bench's runs on a model that puts a random word on ``A_DOUT`` after every plain write and idle edge, and on one that puts X there, with a monitor of every capture register, and saw 0 errors in 94,441 captures on the mended RTL and failures on the RTL before it. Every case held. The faults found are S97 and S98.
     - S91 to S93, S94 to S96, S97 and S98

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - ``px_ready`` registered before use: the keyer drops ready while the port holds pixel A, the block advances on last cycle's ready, A is lost and B is taken twice
     - serious
     - ``px_ready`` acts in its own cycle on the FIFO read and the port register; the pipeline stall comes only from the registered almost-full flag; the output stage drains during a miss stall
     - ``keyer``: random ``px_ready`` every cycle, every pixel once and in order
   * - R2
     - ``fs_req_ready`` registered: ready high at two edges requests the tile twice, 64 beats return, and the spare 32 land under the next miss's tag
     - serious
     - ``fs_req_ready`` clears ``fs_req_valid`` in its own cycle in the request register; ``fs_data_ready`` is 1 only during a fill
     - ``fillready`` (ready toggling) and ``workload`` (ready held high): exactly one request per miss, in the model's order
   * - R3
     - recirculation has priority, but the address generator follows only the global enable: half the pixels of a four-step program are dropped
     - serious
     - the address generator advances only with the global enable and no recirculation slot; the flag is a register loaded one cycle ahead
     - ``workload`` (16,384 pixels compared) and ``program8``
   * - R4
     - the swap copies a half-written coefficient set
     - serious
     - commit bit on the shadow set; the swap copies only a committed set and clears commit
     - ``commit``: writes racing the field start, model applying only committed sets
   * - R5
     - tags in the middle region face only pinless macro edges, so the stall and ``B_MEN`` nets run round the macros (about 1.9 mm)
     - serious
     - tags, compare and stall driver at the west end of the middle region; stall budget restated at about 1.5 mm
     - stall path at placement (run 02: +1.79 ns to ``B_MEN``, +2.72 ns to the farthest fold clock gate) and in sign-off's slack check (run 06)
   * - R6
     - a coefficient derivation with latency lets the first pixels of a field fold with the old set
     - minor
     - no coefficient is derived ahead of use; the first pixel folds with the copied set (stated latency 0)
     - ``commit``: first pixels after a coefficient change
   * - R7
     - the SRAM read slack is about 1.0 ns, and the data pins lie in two halves
     - minor
     - capture registers at the pins with no logic; B_CLK to capture skew within 0.2 ns; pin positions from the LEF
     - SRAM read path at placement (run 02: +1.06 ns); ``clock-check`` holds each ``B_CLK`` within 0.2 ns of its capture registers (run 06: 0.162 ns)
   * - R8
     - hold repair on every SRAM input puts a delay cell on ``B_MEN``, on the stall path
     - minor
     - hold repair on ``A_DIN``, ``A_BM`` and the address pins only
     - ``stall-check`` fails on any delay cell on the stall path; post-tree hold repair pads ``A_DIN``, ``A_BM`` and the addresses (run 06)
   * - R9
     - 985,000 um2 in 1,700 x 1,130 um is 51.3%, not 53%
     - minor
     - core derived as (cell area + 385,066 um2) / 0.53 by the flow
     - ``utilization-check``: 52.9% at the floorplan (run 06)
   * - R10
     - a shadow write after commit, with no field start coming (lost video reference) or a field that never drains (keyer holding ``px_ready`` low), waits for the copy and holds the four-phase port for good; the host cannot read status or reach any register
     - serious
     - every write is acknowledged at once; while ``COMMIT`` is 1 a shadow write is discarded and sets the sticky ``REFUSED`` bit; ``COMMIT`` is readable in ``STATUS`` so that software polls for the copy
     - ``commit``: writes while committed with no field start, ``REFUSED`` read back and cleared
   * - R11
     - a field start that waits for a draining field sees a commit made after it, and field N is drawn with the set meant for field N+1
     - serious
     - the start event records ``COMMIT`` at its own edge, and the delayed swap copies only if that record is 1; a later commit waits for the next start
     - ``commit``: start during a drain held by ``px_ready``, commit after it, the field drawn with the old set
   * - R12
     - ``cfg_rst_n`` alone during a write clears the request, address and data while the ``clk`` side already has the request in its first synchronizer flop, so the ``clk`` side writes cleared or mixed bits to any register, commit included
     - serious
     - address, data and direction are held in ``cfg_clk`` registers without reset that do not load while ``cfg_rst_n`` is asserted; the minimum ``cfg_rst_n`` length lets the ``clk`` side see the request fall, and a new transfer starts only once the acknowledge is 0
     - ``cdc``: ``cfg_rst_n`` in each cycle of a write, outcome the original write or none. The mixed-bit case is a property of the held registers' structure and is not shown by RTL simulation

Specification
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - with the almost-full flag delayed one cycle after the occupancy, two pixels can follow the flag and an 8-entry FIFO at threshold 8 overflows
     - serious
     - the flag is registered from the next occupancy and rises at 7 entries, so at most one pixel follows it
     - FIFO overflow assertion in ``out_buf``; ``keyer``
   * - S2
     - a ``cfg_rst_n`` shorter than the ``clk`` synchronizer leaves the ``clk`` side's acknowledge high; a new request after the reset is then acknowledged without being performed
     - serious
     - minimum ``cfg_rst_n`` of 3 ``cfg_clk`` cycles, and a new transfer only once the synchronized acknowledge is 0
     - ``cdc`` and ``resets`` at the minimum length
   * - S3
     - ``rst_n`` alone during a register transfer: the plan left the outcome open
     - minor
     - the transfer is always acknowledged, and takes effect either before the reset (which clears a write) or after it; the read-data register has no reset, so a read whose acknowledge is already crossing returns what it read, not 0
     - ``resets``
   * - S4
     - a source window one pixel wide gives equal horizontal taps, which read one bank; the plan's bank rule assumed two
     - minor
     - the bank of the equal taps' column parity serves both, the other column's banks make no lookup
     - ``edges``
   * - S5
     - ``LENGTH`` values 9 to 15 and a window of width or height 0 were undefined
     - minor
     - ``LENGTH`` above 8 acts as 8; an empty window starts no pixels and leaves ``FIELD_ACTIVE`` at 0
     - ``program8``, ``commit``
   * - S6
     - the slice check bounded only the vertical offset, so a register 5.46 row heights across from its site passed; the registers were released for legalization
     - serious
     - the check bounds both axes to two row heights, and the registers stay FIRM at their sites to the end of the flow
     - ``slice-check``, ``routed-checks-fail``
   * - S7
     - hold into the SRAMs' ``A_DIN`` fell from the repair's 0.1 ns to 46 ps at sign-off, because the wire estimates at the fast corner were about 30% above extraction
     - serious
     - fast-corner estimates scaled to 0.75 at repair, and a post-route ECO on extracted parasitics of both corners
     - ``eco`` stage, sign-off ``slack``
   * - S8
     - a ``CONTROL`` write while ``COMMIT`` is 1, and a start event on the edges round a swap, had no stated outcome or delay
     - minor
     - the interface document gives both, from the RTL as frozen
     - ``commit``, ``hit``
   * - S9
     - release 1.1: a start event in the cycle of a swap waits a whole field behind the new one, as an event one edge later does, yet does not set ``OVERRUN``, because ``FIELD_ACTIVE`` is 0 in that cycle
     - minor
     - none, the bit follows its definition (an event registered while ``FIELD_ACTIVE`` is 1); the interface document states the outcome of each edge, so software can tell that one such field may be late with ``OVERRUN`` at 0
     - ``commit`` (release 1.1 bench)
   * - S10
     - release 1.1: ``held_addr`` bits 0 and 1 already drive six loads each, so the ECO's decode on them would break the fanout limit of 8
     - minor
     - one buffer for each bit feeds the new gates
     - sign-off ``electrical`` on the ECO layout
   * - S11
     - release 1.2: the sign-off goals still held the counts of an earlier plan (988 cells added, 293 nets rerouted), while the layout adds 1,242 cells and the detailed router moves 258 neighbouring nets besides the 276 new tie nets, which the layout script said were the only ones routed
     - serious
     - goals of exactly 1,242 cells and at most 552 rerouted nets (the tie nets and up to one neighbour each), derived in the configuration, and the documents say that the router moves neighbours
     - sign-off ``goals`` on the 1.2 layout (run 16)
   * - S12
     - release 1.2: the reach came from a linear delay slope of the Liberty tables (4.06 ps/um), which is optimistic: an ``o21ai_1`` spare 162 um from ``tag_valid[12]`` of the cache controller (1.006 ns of slack) left -0.036 ns in a timing what-if where the formula gave +0.046 ns, because the slower slew of the long net raises the gate's delay and the register's setup time
     - serious
     - the delay comes from a what-if of every gate kind at four distances in six units (0.11 ns + 6.5 ps/um), a spare at the reach of 165 um needs 1.28 ns, and the registers served are counted at their actual distance to the nearest spares
     - ``make spare-reach`` (run 16)
   * - S13
     - release 1.2: the slack table counted only paths into each register, so the paths out of a ``CONTROL`` bit (worst 0.608 ns in ``u_cfg_regs``) were missed, ``u_tap_gen`` was left out, and the claim that paths with 0.4 to 0.98 ns take no spare at any distance was wrong (an ``xor2_1`` 102 um from a fold-stage register with 0.852 ns kept +0.135 ns)
     - minor
     - each register counts with the worse of its D and Q slack, every unit is listed, and the claim gave way to a count of the registers served
     - ``make spare-slack``, ``make spare-reach``
   * - S14
     - release 1.2: every tie net carries 8 loads, the fanout limit, and using the ``o21ai_1`` as a two-input NAND needed its ``A2`` moved from the high to the low tie, a ninth load there
     - minor
     - every input is tied at its non-controlling level, so a spare used with fewer inputs leaves the others in place; a change that still moves an input to the other level must free a load on that net first
     - ``spare-check`` (loads on each tie net)
   * - S15
     - release 1.2: the procedure for a spare flip-flop named no clock gate, yet for 37 of the 69 spare flip-flops the nearest leaf with room is behind a fold-stage clock gate while the configuration registers run on the free-running clock; a join 189 um away moved a leaf's latency by 95 ps against about 80 ps of skew margin; and the do-not-touch marks make the database refuse the reconnection
     - minor
     - the procedure asks for a leaf of the same clock and gate, gives the free-running leaves with room and their distance, clears the marks first, and runs the clock check again after a distant join
     - the clock check of the change that uses one
   * - S16
     - release 1.2: the physical design cited a run record that did not exist
     - minor
     - run 16 records the plan, the ECO and its sign-off
     - ``runs/``
   * - S17
     - release 1.3: the swap copies a set with an empty window (``OUT_SIZE`` 0) while a start is pending, last pixel taken on edge t = 10. An event first sampled on edge 12 (t + 2) leaves ``OVERRUN`` at 0, because ``FIELD_ACTIVE`` stays 0 and no start is pending, yet the interface document said an event on t + 2 or later sets it. An event first sampled on edge 11 (t + 1) sets it, although its own swap lands on edge 13, two edges after its first sample, so no field is late. RTL, model and gate change agree on both outcomes
     - minor
     - the interface document gives both outcomes for an empty window and defines ``OVERRUN`` by the state in the event's cycle, a late field being its usual cause and not a guarantee. No gate change, since the set term would need the copied window's compare
     - ``commit``: ``swap_event_case`` with an empty second set on edges t, t + 1 and t + 2; the model's ``test_overrun_empty_window_round_end_of_field``
   * - S18
     - release 1.3: the first plan's reach of 330 um rested on the 2.42 ns of a path through the swap into the cache controller, which takes no spare, stretched the envelope fitted from 40 to 165 um (row S12) to twice its range, and was compared with a distance between cells that are not connected (325 um from the ``nand3`` to ``rebuffer133``), while the routed swap net already passed 50 um from the cluster
     - minor
     - each spare's distance is taken to the nearest shape of the wire of each net that it joins, and to the register it drives, within the plan's reach of 165 um; nets that gain a pin keep their wire and take a short branch; the what-if gives the slack through each spare
     - ``make metal-whatif``; ``eco_after.txt`` on extracted parasitics
   * - S19
     - release 1.3: the plan said every new path from a register passes at least two gates and 50 um of wire, so hold was left to sign-off. The change also shortens a path: ``u_cfg_port.read_data[0]`` Q to its own D now passes only the ``a21o`` ``u_cfg_port._0877_``, since the 1.1 ``nor2b`` is bypassed; on the trial layout its hold slack at the fast corner fell from 0.338 to 0.296 ns
     - minor
     - hold is taken from the fast-corner timing of the routed change, with the shortened path and ``OVERRUN``'s D named with their figures
     - sign-off ``slack``; the run record of release 1.3
   * - S20
     - release 1.3: the trial layout altered seven masks, Metal1 to Metal4 and Via1 to Via3, because the script destroyed the whole wire of every changed net (a tie net lost both its Metal4 segments) and let new nets climb to Metal4 (a 19 um net between two spares had a Metal4 segment and two Via3 cuts); three touched nets having Metal4 wire did not force it
     - minor
     - nets that only gain a pin keep their 1.2 wire and take a branch, only nets that lose a pin and the new nets are routed again, and the change is routed on Metal1 to Metal3: five masks, with Via3 and Metal4 added to the ``[frozen]`` layers. The one-spare variant still moves a pin off ``FIELD_ACTIVE``'s net, whose Metal5 wire must then go, so it stays out
     - ``make metal-layers``; sign-off ``frozen``
   * - S21
     - release 1.3: the plan said the change reads four nets of 1.2 and moves eight spare pins; it reads five (``u_cfg_regs._2516_``, ``net133``, ``eco_overrun_overrun_set_n``, ``eco_overrun_overrun_keep_n``, ``u_cfg_port._0200_``) and moves nine spare pins, six inputs off their tie nets and three outputs that had no net. It also gave two neighbour counts for the first layout. The review also named ``u_cfg_port.eco_overrun_id_load`` as a third idle cell, but it still drives the ``or2`` that makes ``ID`` bit 1 read 1
     - minor
     - counts corrected, and one neighbour figure given with the run that measured it
     - ``metal_changes.txt`` and the ``moved from`` lines of the layout log
   * - S22
     - release 2.0: the first goal was 35.0 mW, which gating the configuration registers and the tags alone would meet (44.24 - 8.3 - 1.7 = 34.2 mW) while the workload still clocked the output entries, the beat register and the SRAMs on every pixel
     - serious
     - the goal is 32.5 mW, with every candidate in the plan estimated net of the others
     - sign-off ``goals`` (``power_mw``); the power table by unit and kind of run 21
   * - S23
     - release 2.0: gating removes about 25,000 um2 of hold multiplexers, so in the 1.3 outline the core would start near 51.4%, and the 1.3 outline and the 53% starting utilization cannot both hold
     - serious
     - the outline is derived again from the 2.0 netlist at 3:2 and 53%, and the pins keep their names, sides, layers and order, placed by query from the 1.3 LEF into each interface's window
     - ``make utilization-check``; ``make pin-check`` and ``make pin-check-fail``
   * - S24
     - release 2.0: ``power_mw`` averages over the whole workload run, which ``bench_cycles`` does not bound, so a longer or slower run would show less power for the same energy
     - serious
     - goals on ``workload_energy_nj`` (at most 7,843 nJ, 32.5 mW over the 1.3 run) and ``workload_ns`` (at most 241,347 ns), with ``bench_cycles`` at most 33,310
     - sign-off ``goals``
   * - S25
     - release 2.0: gating the fold unit by its valid bits and moving the 11 existing gates were candidates, but the fold unit's clocks already run on 98.5% of the workload's edges and the gates already head their subtrees, so they would save nothing and put cells on the stall path
     - minor
     - neither is done; the analysis table gives the clock and change shares
     - physical design document, section Power, *Where 1.3 spends it*
   * - S26
     - release 2.0: a worktree of the 1.3 commit that saw the 2.0 lock would judge 1.3 against the 2.0 testbench
     - minor
     - ``make release-1.3`` builds 1.3 in a worktree under ``build/``, beside which no locked copy stands, so its lock check is not applicable there, as in the clean-clone release runs
     - run 22
   * - S27
     - release 2.0: the held-word compare reads the lookup word, so the nets from ``lk_word`` to each bank's ``B_ADDR`` joined the stall path and were held against hold repair; after the tree 13 ``B_ADDR`` pins of banks 0 and 1 missed hold by up to 0.485 ns, and the ECO stopped on a delay cell that slew repair had put on such a net
     - serious
     - a net that drives an SRAM read address is left off the stall path, since the compare starts at a register with most of the period to spare; delay cells are kept out of the repair after global routing, and the ECO holds the stall path's drivers while it repairs hold
     - run 21: ECO hold +0.115 ns, ``stall-check`` with no delay cells, sign-off ``slack`` at both corners
   * - S28
     - release 2.0: a refill brings another tile into a line between two reads of one word, and the next lookup of that word skips its read; the RTL clears the held word at every fill beat into the bank, but a copy without that clear passes all twelve runs of the locked testbench
     - serious
     - the locked testbench cannot change; the read checker, written from the read rule, stands beside it and catches that copy
     - ``make read-check`` in the own checks and in ``make test``; ``fill_keeps_word`` in ``make read-mutants``
   * - S29
     - release 2.0: each read enable also selects the load of the held word's 9 registers of its bank, so ``B_MEN`` took more load; after the tree its setup slack on bank 3 fell to 0.233 ns, against 1.086 ns and more for 1.0
     - minor
     - accepted: the block closes with positive setup at sign-off; a separate copy of the enable for those registers is the fix if a later change needs the margin
     - run 21: sign-off ``slack``
   * - S30
     - release 2.0: ``test_mode`` keeps every new gate open in capture, so the enables of the 47 new gates, which were multiplexer selects that scan could observe in 1.3, can no longer be observed by scan, and their stuck-at faults go unseen
     - minor
     - stated in the specification's clock-gating section and in the release notes' limitations; scan capture is not judged in any release
     - none
   * - S31
     - release 2.0: the utilization check judges placement only; after routing and the ECO's hold buffers the block stands at about 58%, the figure beyond which the outline no longer follows its derivation
     - minor
     - the routed figure is reported with the placed one, and the outline stays derived from the netlist
     - run 21: sign-off ``utilisation_pct``
   * - S32
     - release 3.0: energy and power goals scaled by the clock ratio (6,904 nJ and 30.3 mW) would pass a 3.0 that undid the output entries' gates (6,678 nJ, 29.35 mW), since the workload's energy does not scale with the clock
     - serious
     - the energy goal is taken from 2.0's energy, not scaled (first 6,640 nJ, 2% over run 21's 6,509 nJ, then 6,590 nJ by row S37), the length is bounded by the 2.0 RTL's workload at 6.734 ns (227,445 ns) and power by their ratio
     - sign-off ``goals``; the power table by unit
   * - S33
     - release 3.0: ``B_CLK`` launches the read and captures ``B_MEN``. Moving it earlier to give the read back its 1.0 ns takes ``B_MEN`` of bank 3 to about -0.61 ns, and moving it later than about 0.3 ns leaves ``B_MEN`` hold at the fast corner below the 0.1 ns margin with no delay cell allowed
     - serious
     - ``B_CLK`` stays where 2.0 puts it, at most 0.1 ns ahead of its capture registers, and ``B_MEN`` is closed in logic by a copy of the hit for each bank
     - ``make clock-check``; sign-off ``slack`` at the slow and fast corners (run 25: ``B_MEN`` setup +0.593 ns, hold +0.361 ns; row S41 corrects the figure of this row)
   * - S34
     - release 3.0: an almost-full flag built from the registered occupancy alone loads 1 at occupancy 7 with a read and no write, where 2.0 loads 0, and 0 at occupancy 6 with a write, where 2.0 loads 1, which changes the stall cycles
     - serious
     - the flag chooses by this cycle's write and read among compares of the registered occupancy made for each case, each equal to the four-bit sum's compare at every occupancy
     - the equivalence run against the 2.0 RTL (``make equivalence-release``, proved equal) and its broken copy; ``keyer`` runs; the assertion in ``u_out_buf``
   * - S35
     - release 3.0: listing setup at 6.734 ns as pending would release a 148.5 MHz grade that misses 148.5 MHz, and ``--release`` allows nothing open
     - serious
     - setup, hold and the clock items of ``clk`` are closed, never pending; a grade that misses them after three attempts is not released
     - the release run
   * - S36
     - release 3.0: ``TB_PERIOD_NS`` stated in the bench's make file would keep the own bench runs and the power-activity table at 140 MHz
     - moderate
     - the bench's make file takes the period from ``design.json``, which sign-off also reads
     - the own bench runs and the power table of 3.0
   * - S37
     - release 3.0: the energy goal of 6,640 nJ adds 131 nJ to 2.0's 6,509 nJ for the repair at the faster clock, but the 2.0 RTL laid out at 6.734 ns drew 6,503 nJ (run 24), and the 131 nJ exceed the estimated savings of the beat register's gate (113 nJ) and of the reads skipped at weight 0 (104 nJ), so a 3.0 that lost either would pass
     - moderate
     - the goal starts from run 24's 6,503 nJ with 87 nJ for the repair, 6,590 nJ, and power is that energy over the 2.0 RTL's length at 6.734 ns, 28.98 mW
     - sign-off ``goals``; no layout with a saving undone was run
   * - S38
     - release 3.0: the specification said that the equivalence run against the 2.0 RTL proves that every register keeps its cycle behaviour, but the checker's claim for that run is equality with the registers free, not paired one to one, at the 92 output bits, the 1,232 SRAM pins and the register inputs it compares, with the 2.0 side starting in whatever state serves. The verification document still described the 2.0 netlist against the 1.3 RTL
     - moderate
     - the specification and the verification document say what the run proves, quote the checker's claim, and name the review's side-by-side simulation of both RTLs, which is not part of the repository
     - ``make equivalence-release`` (the claim line of its report) and ``equivalence-release-fail``
   * - S39
     - release 3.0: the documents said each bank's read enable has its own copy of the hit, held apart by kept wires, but no copy survives synthesis: one hit net drives the four ``B_MEN`` gates and the four gates of the held word's enables
     - minor
     - the documents and the RTL comment describe the structure as built: each ``B_MEN`` and each held-word enable has a gate of its own, apart from the ``pipe_en`` gate and its tree. ``B_MEN`` has +0.59 ns of setup, so no further copy is needed
     - sign-off ``slack``; not covered by a netlist query
   * - S40
     - release 3.0: the locked bench's port checks do not see a one-entry error in the almost-full flag's three compares (a write alone compared at 5 or 7, a read alone at 7); only the assertion beside the flag fails on them, and sign-off's build of the bench has no assertions
     - minor
     - the three mutants stand in the project's own mutant list, each run on the simulator with assertions and required to fail on the assertion
     - ``make bench-mutants`` (``tests/cases/bench_mutants.txt``)
   * - S41
     - release 3.0: row S33 says that moving ``B_CLK`` earlier would take ``B_MEN`` of bank 3 to about -0.61 ns, but on the 3.0 layout ``B_MEN`` has +0.59 to +0.69 ns and the read into the capture registers +0.65 ns, so such a move would leave ``B_MEN`` near +0.24 ns; what forbids it is the 0.2 ns window between ``B_CLK`` and its capture registers. The physical design document still gave the read path 1 ns of wire
     - minor
     - the physical design document gives the 3.0 figures, the window as the reason and the 0.6 ns budget of the specification
     - ``make clock-check``; sign-off ``slack``
   * - S42
     - release 3.0: holding the ``scan_en`` port's net from repair left ``scan_en`` timed at 6.734 ns in the layout's constraints, with +0.001 ns to a ``cfg_clk`` scan enable on nets that repair may not touch, and the pin loaded with 0.249 pF in the hand-off view against 0.0197 pF in 2.0
     - minor
     - the layout's constraints give the free test pins no setup check, since sign-off holds both by case analysis in each mode it times, and the port's net is free again, so repair buffers it as in 2.0
     - ``make floorplan-check`` (``scan_en`` feeds a buffer tree); the hand-off Liberty view
   * - S43
     - release 3.0: the four-state reset run and the hit latency run drove ``clk`` with a fixed half period of 3.5714 ns, so they still ran at 140 MHz
     - minor
     - both take ``+period_ns`` from the period in ``design.json``
     - ``make xcheck`` and ``make latency``
   * - S44
     - release 3.0: the horizontal sum's choice of the weights 0 and 16 after the product is meant to keep a bank of weight 0, whose outputs may hold a word never read, out of the sum in simulation, but no run made that case: the first footprints of every field read all four banks
     - minor
     - a directed field after power-up with integer source coordinates, one for each bank, in which only that bank is read, runs in four states and must give exact pixels and no unknown output; a field of bank 0 alone would not do, since there the even column has weight 16, and the fields of banks 1 and 3 fail on a copy whose sum no longer chooses weight 0 last
     - ``make xweight`` (``tests/cases/x_weight_top.sv``)
   * - S45
     - release 3.0: the specification's Floorplan section and the physical design document's Outline section still said the outline is derived from the netlist, and the plan called the clock trunk unchanged, though its centre buffer is placed by query and stands at 779.52, 521.64 um in 3.0 against 772.32, 521.64 um in 2.0
     - minor
     - both sections state the keep rule, its window and that the pins then keep their places; the trunk's 3.0 position is given
     - ``make utilization-check``; ``make pin-check`` with positions
   * - S46
     - release 4.0: hold repair at the fast corner may put a delay cell on ``A_MEN``, since its write branch comes straight from the beat registers, but ``A_MEN`` also carries the read enable from the tag compare, the stall path, where no delay cell may go
     - serious
     - hold on the write branch is repaired before the gate that joins it to the read enable, never on ``A_MEN``; the stall-path search starts from every pin that the read enable can reach (``A_MEN`` and ``A_REN``), leaves out the nets whose every source is a source of ``A_WEN``, and the read address is padded at the address select's output
     - sign-off hold and setup of ``A_MEN`` and ``A_REN`` (run 31); ``make stall-check`` on the routed netlist; ``make sram-paths``
   * - S47
     - release 4.0: the 3.0 clock plan buffers ``B_CLK`` against its capture registers and leaves ``A_CLK`` on the free tree, but the single-port macro's one clock pin launches the read, captures the read enable and address (the stall path) and captures the fill's data and address from the beat registers behind their gate
     - major
     - ``A_CLK`` is buffered to within 0.1 ns ahead of its latest capture register and checked within 0.2 ns of every one, ``A_MEN`` and ``A_REN`` must hold without a delay cell, and ``A_DIN`` and ``A_ADDR`` with the 0.1 ns margin
     - ``make clock-check`` (widest gap 0.109 ns); sign-off slack at both corners; ``make sram-paths`` (``A_MEN`` hold +0.179 ns, ``A_ADDR`` +0.183 ns, ``A_DIN`` +0.147 ns, run 31)
   * - S48
     - release 4.0: the floorplan's keep rule holds the 3.0 die only while the netlist fills it to within 0.5 points of 53%, and the 4.0 netlist fills it to 41.09%, so the outline must be derived again and the pin places move
     - major
     - the outline is derived from the 4.0 netlist (die 1,374.36 x 926.10 um); the pins keep the 3.0 LEF's names, sides, layers and order, and the pin check compares without places
     - ``make utilization-check``; ``make pin-check`` against the 3.0 LEF, with ``make pin-check-fail`` failing on two pins swapped
   * - S49
     - release 4.0: the chip's feed points in the sign-off configuration belong to the 3.0 die, and 423 of its 2,187 points lie outside the 4.0 die, so the drop would be fed where the block has no strap
     - serious
     - the points are made again from the 4.0 layout at the chip's strap pitch (1,704 points), and the integration notes give the new crossings
     - sign-off ``ir`` (run 31); ``make feed-points-check``, which failed on the 3.0 copy
   * - S50
     - release 4.0: an equivalence run of the 4.0 RTL against the 3.0 RTL with both wrappers as black boxes compares identical text, so it passes whatever the wrapper does; a wrapper that writes through on fills passes it
     - major
     - the run is described as proving only that nothing outside the wrapper changed; the wrapper's behaviour rests on simulation
     - ``make equivalence-release`` and ``-fail``; the locked bench; ``make wrapper-check`` with the wrapper's assertion live; ``make wrapper-mutants``
   * - S51
     - release 4.0: the power figures were first taken to leave out the macros' own energy, but the kit's Liberty view gives ``A_CLK`` an energy per edge by enable, and the 3.0 figures include it
     - minor
     - the SRAM line of the 4.0 power table comes from sign-off's power with the kit's tables and stands beside that of 3.0
     - physical design, section Power (run 31; ``make power-analysis-3.0`` after ``make release-3.0``)
   * - S52
     - release 3.0: the layout's constraints gave ``scan_en`` no setup check, so its tree was timed in no run, while sign-off holds it by case analysis in both modes and ``scan_en`` changes between shift and capture at the tester's rate
     - minor
     - from 4.0 the layout bounds ``scan_en`` by the shift period less its shift-mode input budget (30 ns); the physical design document says what the bound covers and what stays untimed
     - ``make sram-paths`` (the tree ends 26.08 ns inside the bound, run 31)
   * - S53
     - release 4.0: the SRAM line of sign-off's power comes from the kit's energy per edge by enable, but the power run gets each pin's duty and toggle rate alone, so a state such as ``A_MEN`` and ``A_WEN`` high with ``A_REN`` low is priced as a product of separate duties. 3.0 drives ``B_MEN`` alone and ``A_MEN`` and ``A_WEN`` from one net, and its 448 fill writes (15.0 nJ) come out near zero; 4.0's duties price its macros at 0.9646 mW against 0.9156 mW for 3.0 (+11.1 nJ over the workload), while the workload's enable counts give 220.05 nJ for 4.0 and 220.19 nJ for 3.0
     - minor
     - the physical design document says what the SRAM line is computed from and gives the energy from the enable counts beside it for both releases; the 4.0 energy goal is judged on sign-off's figure, which carries the extra 11 nJ
     - physical design, section Power (run 31 beside run 30)
   * - S54
     - release 4.0: the commit that moved ``tile_ram`` onto the single-port wrapper says the bench passes, but its bench make file and the simulator's make include still named the two-port model, so that commit alone does not build the bench; the pass came from a working tree in which both had changed. Sign-off's bench builds from ``design.json``, which names the new macro, so it does not show this
     - minor
     - the next two commits carry both changes; a commit is released only from a clean checkout that builds and passes
     - run 32 (``make signoff`` on a clean checkout of the release commit)
   * - S55
     - release 4.0: two-port names outlived the change: the ``tile_ram`` comment on ``B_DOUT``, the placed report of the paths into ``A_MEN`` written as ``place_stall_b_men.txt`` and the tools README's ``B_CLK`` balancing
     - minor
     - the comment, the report's name and the README name ``A_DOUT``, ``A_MEN`` and ``A_CLK``
     - a search for ``B_MEN``, ``B_CLK`` and ``B_DOUT`` outside the run records and the rows of earlier releases
   * - S56
     - release 4.0: the directed run ``single_port_top`` ended a passing run with ``$finish`` followed by ``$fatal`` in the same block; a simulator that completes the time step after ``$finish`` (Verilator 5.046) then also prints a failed assertion after PASS, though it exits 0
     - minor
     - the ``$fatal`` stands in the else branch of the error check, so a passing run ends with PASS alone
     - ``make wrapper-check``, whose four cases report no failed assertion
   * - S57
     - release 4.1: with both clocks pulsed on one capture edge, the crossing from ``u_cfg_port.req_pending`` into the first synchronizer stage misses hold by about 0.43 ns at the fast corner (``cfg_clk`` reaches its registers at 0.211 to 0.220 ns and ``clk`` at 0.709 to 0.777 ns, with no cell between), and a metal-only change cannot add one
     - serious
     - one clock per capture cycle, never both; the capture constraints keep the crossings' functional bound without a hold check and say why, and the integration notes give the rule for the chip's patterns
     - sign-off ``slack`` in capture at the fast corner, both configurations (run 33); integration notes, section Test
   * - S58
     - release 4.1: masking every register that captures an SRAM output leaves the two gates in front of the capture registers with no case that can fail
     - major
     - only bits whose reference value is unknown are masked (the capture registers with their gate open); the two gates are checked by their enable-0 loads, and the notes say so
     - ``make capture-sim`` on 4.1 passing (11,640 masked bits) and ``make capture-sim-fail`` on 4.0 failing at those registers
   * - S59
     - release 4.1: a reference next state from the RTL stops on its functional assertions under random loads (the wrapper's enables, the cache controller's beat and fill checks, the field flags)
     - major
     - the reference is a three-valued evaluation of the synthesized 4.1 netlist; what the RTL does beyond it rests on the equivalence runs
     - the capture simulation's record in the verification document
   * - S60
     - release 4.1: the 4.0 configuration cannot both stay unchanged and time capture
     - minor
     - it gains the capture mode and its reset crossing entry, recorded as such, and its capture figures are the before figures of the change
     - the 4.0 sign-off with three modes (run 33)
   * - S61
     - release 4.1: capture fails the crossing check with the functional reset entry alone, since the synchronizers are bypassed
     - minor
     - a reset entry for capture with its reason (synchronizers bypassed, resets held inactive), in both configurations
     - sign-off ``crossings`` in both configurations (run 33)
   * - S62
     - release 4.1: re-driving the second inverter of a ``test_mode`` pair (``rebuffer4269``, net4064) would give seven output entries' gates ``SCE`` = !``scan_en``, open in function and closed in shift
     - serious
     - the change counts the inversions from each re-driven point to every ``SCE`` pin below it and stops on an odd count; the pair is re-driven at ``rebuffer4268``
     - ``make gate-equivalence`` at ``test_mode`` 0 and 1; ``make gate-scan-sim`` through every chain
   * - S63
     - release 4.1: layers derived from pin positions miss wires that leave a net's run on another layer (the branch of net1102 to ``u_cg_active`` leaves its Metal5 run on Metal4)
     - major
     - the layers come from the pieces of wire that the change removes, with nothing above Metal4 removed; the one dead branch on Metal5 (of ``u_cfg_regs._0113_``) stays as a stub
     - sign-off ``frozen`` with Via4 and all above held (run 33); ``make gate-layers``
   * - S64
     - release 4.1: every sign-off mode holds ``scan_en`` by case analysis, so no sign-off run times the new ``SCE`` loads, and the layout's bound of 30 ns was only reported, never checked; a late or early ``SCE`` fails nothing, and at 40 ns a change made while the clocks are low cannot be followed by 30 ns in the same period
     - major
     - ``make gate-sce-paths`` reports setup at the slow corner and hold at the fast corner at every gate ``SCE`` pin and every endpoint of ``scan_en`` and fails on a negative slack; the integration notes give the tester's sequence with a period without a pulse at each change
     - ``make gate-sce-paths`` and ``make gate-sce-paths-fail`` (a 1 ns bound must fail)
   * - S65
     - release 4.1: the gates in front of the SRAM capture registers rest on an unknown: their enable-0 failure on 4.0 holds only where the SRAM model's word differs from the held bit, and with the enable at 1 the good value is unknown, so a gate stuck closed cannot be seen by a one-clock capture
     - major
     - the capture simulation counts an unknown bit of the block against a known reference bit as a failure and reports the capture registers apart; the integration notes list the two gates' enable-1 case among what scan still cannot test
     - ``make capture-sim-fail`` (14,638 of 28,920 such bits wrong on 4.0); the fault simulation's classes
   * - S66
     - release 4.1: a gate whose enable is the stall (``pipe_en``) is seen stuck closed only if a register behind it has Q different from D in its enable-1 load as well, and the plan asked that only of the enable-0 load
     - minor
     - the loads put a register with Q different from D behind each gate for both values of its enable
     - ``make capture-sim-stuck`` (every ``GATE`` tied low: 56 of 56 gates fail in their enable-1 load)
   * - S67
     - release 4.1: incremental routing on a routed database moves neighbouring wires, also those under do-not-touch, and may take them to any layer of their guides
     - major
     - every pruned net and every net near the change with wire above Metal4 is held as special wiring while the router runs and given its wire back whole
     - ``make gate-layers`` (12 nets differ, all of them changed nets); sign-off ``frozen`` (run 33)
   * - S68
     - release 4.1: the beat gate's enable is the ``fs_data_valid`` input, which no scan load sets, so it is tested only where the pattern drives that pin in capture
     - minor
     - the capture simulation drives every input from the load and gives the reference the same values; the integration notes say the chip's patterns must control the pin
     - ``make capture-sim``; integration notes, section Test
   * - S69
     - release 4.1: ``ID`` stays 0x4B44_5603, so nothing in the block tells 4.0 from 4.1 silicon, while each fails the other's patterns
     - minor
     - none in the block, since software must see no difference; the integration notes say that the chip must know its mask revision before it picks a pattern set
     - integration notes, section Test
   * - S70
     - release 4.1: a proved difference between two RTLs that differ proves nothing unless the points that differ are the expected ones
     - minor
     - the points that the checker names are compared with the gate latches and registers behind the 58 gates, taken from the synthesized netlist; a list without the gate latches must fail. Only the points the checker names can be compared (16 here)
     - ``make gate-equivalence-capture``
   * - S71
     - release 5.0: the floorplan's keep rule keeps a reference outline whenever the netlist fills its core to within 0.5 points of 53%; the 5.0 netlist fills the 4.1 core to 52.95%, so the 3:2 die would be kept and the 2:1 outline never derived
     - serious
     - the rule also requires the reference's die to have the configured aspect (``DIE_ASPECT``) within one row and one site; the floorplan log names the reference's aspect
     - run 35 (the 4.1 outline refused at 1.484:1); ``make utilization-check``
   * - S72
     - release 5.0: the pin check compares with the 3.0 LEF, whose order 4.1 kept but which is not the block 5.0 derives from
     - minor
     - the reference is the 4.1 LEF in ``views/release_4_1/`` (names, sides, layers and order; places move), for the floorplan's pins and for the check
     - ``make pin-check`` and ``make pin-check-fail`` (every bad copy fails)
   * - S73
     - release 5.0: the chip's feed points belong to the 4.0 die; rows of points lie above a die 797.58 um tall and columns short of its width, so the drop would be fed where the block has no strap
     - serious
     - the points are made again over the 5.0 die at the chip's strap pitch (1,702 crossings) and the integration notes give them
     - ``make feed-points-check``; sign-off ``ir`` (run 36)
   * - S74
     - release 5.0: the slice plan's offsets were taken from the 4.0 floorplan, and with another arrangement a site may fall over a macro, a keep-out or outside the core
     - serious
     - each anchor is the edge of its own bank; slice placement stops on a site in a blockage (FLW-932), on no row (FLW-931) or outside its row (FLW-934)
     - run 35 (A: FLW-933; B first: 32 sites beyond the core, now FLW-934); ``make slice-check`` (492 of 492 on their sites)
   * - S75
     - release 5.0: the 4.1 RTL exists only as a patch applied to a copy, so 5.0 built from ``rtl/`` would lose the test enable from ``scan_en``
     - serious
     - the patch is in ``rtl/``; capture is timed and simulated on the layout built from it
     - ``make equivalence`` and ``make equivalence-test-mode`` on the routed netlist; sign-off ``capture`` mode; ``make capture-sim`` (run 36)
   * - S76
     - release 5.0: with the patch in ``rtl/`` the rule that copies ``rtl/`` and applies it fails, and CI's 4.1 checks break
     - serious
     - the 4.1 reference is the release commit's sources with its patch, from git (a checkout without that history fails plainly); the 4.1 checks leave CI; ``make release-4.1`` rebuilds 4.0 and 4.1 in a worktree
     - ``make equivalence-release`` (equal at ``test_mode`` 0 and 1), ``make equivalence-release-fail`` (the 4.0 sources differ at one output and 16 registers, all gate points; a list without the latches fails); run 37
   * - S77
     - release 5.0: a core derived at 2:1 gives a die of 1.966:1 that does not fit a 2:1 slot
     - serious
     - the die is solved at 2:1 and the core taken from it; the utilization check fails a die more than one row and one site off the release's aspect
     - ``make utilization-check-fail`` (the die of a 2:1 core, 1,581.72 x 805.14 um, fails at 1.9645:1)
   * - S78
     - release 5.0: the 4.0 column leaves channels of 74.9 um in a core 774.9 um tall, where 4.0's channel contents need about 88 um
     - serious
     - the column is left for two pairs side by side with 130 um channels
     - run 35 (A: slice sites overlap, FLW-933)
   * - S79
     - release 5.0: the specification fixes a 3:2 outline, so own checks changed to 2:1 would pass a 5.0 without that outline, and checks left at 3:2 would fail it
     - major
     - the utilization and floorplan checks take the outline target of the release named in ``OUTLINE_RELEASE`` (4.1: 3:2 core; 5.0: 2:1 die); the specification and README name each release's target and say that 5.0 has no 3:2 outline
     - ``make utilization-check``; specification, section Floorplan
   * - S80
     - release 5.0: the 2:1 die's half-perimeter is 92.3 um longer than 4.0's, which at the 3.0 to 4.0 rate draws about 0.12 mW more in the tree and top-level nets, so the 4.0 goals would be missed by the outline alone
     - serious
     - the 5.0 goals come from a budget on 4.0's figures (28.70 mW and 6,528 nJ); its split by unit and kind was written down after the first 5.0 layout, from the plan's figures alone (physical design, section Release 5.0)
     - sign-off ``power`` (run 36), compared with the budget
   * - S81
     - release 5.0: the die follows the netlist: 1,780 um2 more cell area would round the core to 206 rows and a die of 1,602.84 x 801.36 um, outside a slot drawn for 1,595.16 x 797.58 um, and every check would still pass
     - serious
     - the committed 5.0 LEF is compared with the built one by ``[[rebuilt]]`` in every sign-off, so a die that moves fails it; a later build for the slot keeps the outline through the keep rule with the 5.0 LEF as reference; the integration notes ask the chip to confirm the slot's size
     - sign-off ``rebuilt`` (run 36)
   * - S82
     - release 5.0: the fold stages' U needs about 540 um west of the macro it faces; pairs side by side with a 200 um middle leave 498.7 um, and slice placement did not check a site against its row's x extent
     - serious
     - FLW-934 stops a site outside its row; the middle region is 160 um, which leaves 538.9 um
     - run 35 (B first); ``make slice-check``
   * - S83
     - release 5.0: macros turned R90 put their Metal4 supply stripes parallel to the Metal5 straps, their Metal2 pins on a vertical edge under a full Metal3 obstruction, and the capture registers of the slice plan along the short edge, up to 400 um from their pins
     - major
     - R90 was not tried; the reasons are recorded beside the arrangements that were
     - run 35
   * - S84
     - release 5.0: in an arrangement that splits the macros, the stall from the tags reaches ``A_MEN`` of pins up to 900 um apart, with no delay cell or hold buffer allowed on it
     - moderate
     - judged after the tree by the stall class and on the routed layout
     - ``make sram-paths`` (run 36): stall to ``A_MEN`` setup +0.638 ns, hold +0.236 ns (4.0: +0.983 ns, +0.179 ns)
   * - S85
     - release 5.0: the keyer window between the top of bank 2 and the bottom of bank 1 runs downwards when the pairs stand side by side, and the pins come out packed at 0.42 um, passing the pin check
     - moderate
     - the pin placement stops on a window that cannot hold its side's pins at the pin pitch (FLW-915); the keyer window of 5.0 is beside channel A
     - run 35 (H: ``KEYER_WINDOW = middle`` stops with FLW-915)
   * - S86
     - release 5.0: the trunk's centre buffer stands at the core's centre, which lies in channel B when the pairs stand side by side, and the spine from the south pin would cross bank 3
     - moderate
     - the clock pin and the centre buffer stand at the clock sinks' centroid, moved clear of the macro columns, so the spine runs straight north
     - run 35 (G and J: ``A_CLK`` 1.729 to 1.738 ns after the tree, against 2.070 to 2.158 ns with the trunk in channel B); ``make clock-check`` (run 36)
   * - S87
     - release 5.0: the spare plan lays its lattice and its dense points only west of the westmost macro, which leaves the middle region and the east of a split arrangement to the edge fill
     - minor
     - the lattice and the dense points cover the whole core less macros and keep-outs; the channel rows stay
     - ``make spare-check`` (run 36: 142 clusters, every logic cell within 134.7 um of every spare kind)
   * - S88
     - release 5.0: the budget's 0.15 mW for re-placing the units is less than half of the 0.35 mW that 3.0 to 4.0 spent with the column kept
     - serious
     - the measured power by unit and kind is compared with the budget line by line
     - sign-off ``power`` (run 36); physical design, section Release 5.0
   * - S89
     - release 5.0: the specification limits the workload to 28.48 mW and 6,478 nJ, and the 5.0 goals of 28.70 mW and 6,528 nJ would break it without saying so
     - serious
     - the specification names the power and energy limit of each release: 28.48 mW and 6,478 nJ for 4.0 and 4.1, 28.70 mW and 6,528 nJ for 5.0 from its budget
     - specification, section Clock gating and power; sign-off ``power`` (run 36)
   * - S90
     - release 5.0: the feed points' pitch, width and offsets and the block's share of the drop were set with the first chip, and the second chip's TopMetal2 plan is not given
     - moderate
     - the points keep the first chip's grid; the integration notes state the assumption and ask the second chip to confirm it before tape-out
     - integration notes, section Power; sign-off ``ir`` (run 36)
   * - S91
     - release 5.0: a pixel read in the cycle before a miss waits on ``A_DOUT`` through the fill's plain writes, for which the macro's datasheet gives no value; with a model that shows the written word there, the 16 x 4 window of ``tests/cases/plainwrite.hex`` is wrong at pixel 4 and the workload at pixel 6
     - serious
     - the words of each read are taken on the edge after it, into a held register per pixel bit when the pipeline stands, and the capture registers take the copy when it moves again (specification, section Memory)
     - ``make bench-plain-write`` and ``make plain-write-mutants`` (run 39)
   * - S92
     - release 5.0: shift entered during a fill stops an RTL simulation within three shift edges on the cache controller's assertion that no lookup proceeds during a fill, and then on the wrapper's
     - moderate
     - every assertion of the RTL is off while ``test_mode`` or ``scan_en`` is 1
     - ``make shift-entry`` (run 39)
   * - S93
     - release 5.0: sign-off judged the block's static drop against the whole 3% per rail, so a drop of 1% would pass although the block's and the chip's drops then add to more than 3%
     - moderate
     - the locked limit is the block's share, 0.10%
     - sign-off ``ir`` (run 39: 0.050% and 0.060%)
   * - S94
     - release 5.0: left to the placer, the held registers and the synthesized selects are pushed out of the channels by their soft blockages, 130 to 150 um from their pins, and the read falls to +0.113 ns
     - moderate
     - the selects are kit cells in the RTL, and the slice plan places each select and held register beside its capture register
     - ``make sram-paths`` and ``make slice-check`` (run 39: +0.487 ns, 732 of 732 on site)
   * - S95
     - release 5.0: one gate for the held registers of both channels makes the clock tree two levels deeper, and the workload draws 29.102 mW against the goal of 28.70 mW
     - moderate
     - a gate per channel, as for the capture registers
     - sign-off ``power`` (run 39: 28.546 mW)
   * - S96
     - release 5.0: with the read copy a fill that writes through changes no pixel, so the mutants that tie ``A_REN`` to 1 pass every case of the wrapper's run
     - minor
     - the wrapper's run checks every macro pin against the specification's pin table at every edge
     - ``make wrapper-mutants`` (run 39: 31 of 31)
   * - S97
     - release 5.0: the held registers take nothing but ``A_DOUT``, unknown in scan capture, so no one-clock capture tests their gates' enable at 1, and a fault that keeps them closed, which makes the capture registers take a stale word after every stall, is not seen
     - minor
     - none: the same holds for the capture gates up to 4.1, and an observe point would add test logic that the plan does not have; listed in the verification document
     - ``make capture-sim-stuck`` (58 of 58 gates seen, the two held gates without an enable-1 load)
   * - S98
     - release 5.0: the specification at the RTL change still said that no gate enable comes from the stall, that there are 58 gates and that the word read before a miss waits on ``A_DOUT`` until the fill ends
     - minor
     - the specification was brought to the RTL (sections Memory, Flow control, Clock gating and power)
     - documents
