Khanka-DVE release notes
========================

Release 5.0
-----------

Release 5.0 is the 4.1 block laid out again for a second chip, whose slot for each DVE channel is 2:1 (width to height) instead of 3:2. Registers, ``ID`` 0x4B44_5603, ports, clocks, port budgets, the four ``RM_IHPSG13_1P_256x32_c2_bm_bist``, the test modes and every clock gate's test enable from ``scan_en`` are those of 4.1, so software sees no difference. The pixels and their cycles at the ports are those of 4.1 wherever an SRAM keeps its output word across a write, as the kit's model does. 5.0 takes the words of each read on the edge after the read, so its pixels do not depend on ``A_DOUT`` after a fill's plain write, for which the macro's datasheet gives no value; 4.1 and 4.0 do depend on it. The die is 1,610.04 x 805.14 um (1,296,308 um2), derived at 2:1 from the netlist at 53%, so 5.0 does not have the specification's 3:2 outline, by design; release 4.1 keeps it and stays the block of the 3:2 slot. The pins keep 4.1's names, sides, layers and order along each side, with the fill port on the north edge (now the long one), the keyer on the east and the register port and ``field_start`` on the west. The chip therefore needs all masks new, a new placement of the block, the 5.0 views, whose first line names layout revision 5.0, and 5.0's scan patterns (integration notes, section Release 5.0 in the 2:1 slot). The first 5.0 layout, at commit ``2514eff``, has the 4.1 RTL in a die of 1,595.16 x 797.58 um and is replaced by this one.

It contains:

- the RTL with every clock gate's test enable on ``scan_en``, the change that 4.1 made as a patch on a copy; a held register and a select cell per pixel bit of each bank, with a clock gate per channel, that keep the words of a read across a stall, so that the capture registers never wait on ``A_DOUT`` through a write; every assertion off while ``test_mode`` or ``scan_en`` is 1 (specification, sections Memory and RTL freeze); the routed netlist is proved equal to the RTL at ``test_mode`` 0 and 1;
- the outline derived at 2:1 (the die solved at the aspect, the core from the die), a keep rule that keeps a reference outline only at the configured aspect, and a utilization check that holds each release's outline target (specification, section Floorplan);
- a new floorplan: the four SRAMs as two pairs side by side by the east edge, flush with the north edge, each facing across a 130 um channel under a soft placement blockage, with a 160 um middle region between them; each capture register with its select and held register on planned sites in the channel; the clock pin and trunk at the clock sinks' centroid; slice anchors per bank; a spare lattice over the whole core; the chip's feed points made over the 5.0 die (physical design, section Release 5.0);
- goals of its own with their reasons: die at most 1,300,000 um2, 28.70 mW and 6,528 nJ from a power budget for the longer die, and the 4.1 workload length and cycles; the static drop judged against the block's 0.10% share of 3% per rail;
- the hand-off views in ``views/``, and the 4.1 views in ``views/release_4_1/``, whose LEF is the reference of the pin check;
- own tests that fail on the RTL of ``2514eff`` and pass on 5.0: the bench and the wrapper's cases on an SRAM model that shows the written word after a plain write (``make bench-plain-write``), scan shift entered during a fill with the assertions live (``make shift-entry``), and the wrapper run's check of every macro pin against the specification's pin table;
- ``make release-4.1``, which rebuilds 4.0 and 4.1 from their commit in a worktree.

The whole sign-off of the 5.0 layout gave SIGNOFF PASS with 30 checks passed (run 39 in ``runs/``): die 1,296,308 um2, 28.546 mW and 6,493 nJ on the workload in 33,310 cycles and 227,444.7 ns, setup +0.404 ns, hold +0.075 ns, shift and capture +1.304 ns, 0 DRC markers, LVS clean, drop 0.060% against the block's share of 0.10%. Every own check passed on that layout: the capture simulation passes 403 loads, the fault simulation finds 84.93% of 241,594 faults, and 732 slice registers and cells stand on their sites. Release 5.0 is commit ``cabf625``: a fresh clone of it rebuilt the layout with the same final DEF and gave SIGNOFF PASS, and the release run of sign-off passed with nothing open (run 40).

Release 5.0 leaves open what 4.1 leaves open (below), and also:

- the second chip's slot size, TopMetal2 strap plan and the block's share of the drop are taken from the plan and the first chip; the chip must confirm them, and the die grew by 14.88 x 7.56 um over the first 5.0 layout (integration notes);
- the power budget by unit and kind was written down after the first 5.0 layout, from the plan's figures alone, not before layout; the first arrangement missed the goal (28.904 mW), and the layout with the read copy draws 0.618 mW more than the first 5.0 layout, 0.556 mW of it in the clock, which leaves 0.154 mW of the goal (physical design, section Release 5.0);
- ``ID`` does not tell 4.0, 4.1 and 5.0 apart, nor the two 5.0 layouts, and their scan patterns differ, so the chip must know which block it carries;
- the fault simulation's coverage of 5.0 (84.93%) and of 4.1 (85.54%) come from different netlists and fault lists, so they stand side by side only as figures;
- R90 macros and the pairs by opposite edges were judged by reasoning and at global route alone, and no arrangement was taken to detailed routing but the pairs side by side;
- the RTL of 5.0 is no longer equal to the 4.1 sources, so no proof ties the two; the bench's twelve runs give the same figures on both, cycle for cycle, with the kit's model;
- the locked testbench misses the mutant that holds the held registers' select at ``A_DOUT`` (``u_tile_ram.moved`` stuck at 1), since the kit's model keeps the word read across a write; the plain-write runs catch it (verification, section Release 5.0).

Figures of earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of releases 4.0, 3.0 and 2.0 as the README gave them at each release. Those of 4.1 stand in the README beside 5.0's.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - target
     - limit, as at each release
     - release 4.0 (run 31)
     - release 3.0 (run 28)
     - release 2.0 (run 21)
   * - core clock, slow 1.08 V 125 C, 5% OCV, 0.21 ns setup uncertainty
     - 6.734 ns (2.0: 7.1428 ns)
     - setup slack +0.397 ns
     - +0.486 ns
     - +0.416 ns
   * - hold at the fast corner, 0.05 ns uncertainty
     - slack >= 0
     - +0.111 ns
     - +0.113 ns
     - +0.114 ns
   * - scan shift at 25 MHz
     - slack >= 0
     - setup +0.773 ns
     - +1.011 ns
     - +0.786 ns
   * - scan capture at 25 MHz, one clock a cycle
     - slack >= 0
     - the same timing, gates open
     - not timed
     - not timed
   * - clock insertion delay to every flop and SRAM clock pin (``clock-check``)
     - 2.7 ns
     - 1.640 to 1.995 ns
     - 1.672 to 2.127 ns
     - 1.578 to 2.126 ns
   * - clock skew (``clock-check``)
     - 0.6 ns
     - 0.355 ns
     - 0.455 ns
     - 0.548 ns
   * - SRAM clock pin to its capture registers (``clock-check``; ``B_CLK`` up to 3.0)
     - 0.2 ns
     - ``A_CLK`` 0.109 ns
     - 0.146 ns
     - 0.145 ns
   * - SRAM pins' hold at the fast corner (``make sram-paths``)
     - slack >= 0, margin 0.1 ns
     - ``A_MEN`` +0.179 ns (no delay cell), ``A_ADDR`` +0.183 ns, ``A_DIN`` +0.147 ns
     -  
     -  
   * - outline and starting utilization (``utilization-check``)
     - 3:2, 53%
     - derived again, 1.4956, 52.93%; placed 56.74% of 58%
     - the 2.0 outline kept, 1.5004, 53.01%; placed 56.35%
     - 1.5004, 52.93%; placed 56.29%
   * - die area
     - 1,682,200 um2; 4.0 goal 1,300,000 um2
     - 1,374.36 x 926.10 um, 1,272,795 um2
     - 1,560.12 x 1,047.06 um, 1,633,539 um2
     - the same as 3.0
   * - pins (``pin-check``)
     - names, sides, layers, order
     - 220 signal pins against 3.0, places moved
     - at their 2.0 places
     - against 1.3
   * - signal routing Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free
     -  
     - signals on Metal2 to Metal5; nothing on TopMetal2
     - the same
     - the same
   * - static IR drop per rail, fed at the chip's TopMetal2 crossings
     - 3%
     - 0.040% (VDD), 0.037% (VSS) at 1,704 new points
     - 0.0433%, 0.0323%
     - 0.0501%
   * - slice registers from their planned sites after routing (``slice-check``)
     - 2 row heights, both axes
     - 0.00
     - 0.00
     - 0.00
   * - hit latency (``make latency``)
     - 7 cycles
     - 6 cycles
     - 6 cycles
     - 6 cycles
   * - sustained workload
     - 0.45 pixels per cycle
     - 0.4919, 33,310 cycles
     - 0.4919, 33,310 cycles
     - 0.4919, 33,310 cycles
   * - hit rate, program of 2 steps
     - 1.0 pixel per cycle
     - 1.0
     - 1.0
     - 1.0
   * - power at the typical corner, workload
     - 4.0: 28.48 mW (3.0: 28.98 mW)
     - 28.43 mW
     - 28.48 mW
     - 26.97 mW
   * - workload energy and length
     - 4.0: 6,478 nJ; 227,445 ns
     - 6,466 nJ; 227,444.7 ns
     - 6,478 nJ; 227,444.7 ns
     - 6,509 nJ; 241,346.5 ns
   * - DRC and LVS
     - clean
     - 0 markers (862 rules), LVS clean
     - 0 markers (862 rules), LVS clean
     - 0 markers (862 rules), LVS clean
   * - scan capture simulation (``make capture-sim``), fault simulation (own)
     -  
     - fails behind closed gates; 86.23%, 0 of 116
     -  
     -  
   * - size
     - about 30,000 cells; at most 60,000
     - 26,317 cells (27,041 with buffers and ties), 4 SRAMs, 870 spare and 248 tie cells
     - 26,270 cells (27,002), 4 SRAMs, 936 spare and 268 tie cells
     - 27,244 cells, 4 SRAMs, 982 spare and 280 tie cells
   * - coverage
     - 90% lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - spares: largest distance from a logic cell to a spare of each kit cell (``spare-check``)
     - 165 um
     - 152.5 um
     - 140.0 um
     - 138.1 um


Release 4.1
-----------

The sections of releases 4.1 and earlier describe each as it stands at its release commit, where the files and targets they name are found; ``make release-4.1`` rebuilds 4.0 and 4.1 there.

Release 4.1 is a metal-only change of the routed 4.0 layout, for chips that have taped out 4.0. Every clock gate takes its test enable from ``scan_en`` instead of ``test_mode``, so in scan capture each gated register loads only when its gate's enable is 1, and scan patterns observe the enables of the 58 gates and the logic that forms them, which no scan test of 4.0 can. Function, ports, registers, ``ID`` 0x4B44_5603, power and the twelve bench runs are those of 4.0 cycle for cycle, so software sees no difference, and ``test_mode`` keeps the bypass of the reset synchronizers. A chip takes it with five new masks (Metal2, Via2, Metal3, Via3 and Metal4), the 4.1 views and new scan patterns (integration notes, sections Test and Release 4.1 on a 4.0 chip).

It contains:

- the RTL change as a patch that make applies to a copy of the 4.0 sources: every ``clock_gate`` instance takes ``scan_en`` as its test enable, and the units that hold gates take ``scan_en`` in place of ``test_mode`` (specification, section Clock gating and power);
- the change on the routed 4.0 database (``eco/gate_test_enable/``): eleven points of the ``test_mode`` tree re-driven from ``scan_en`` nets with room below the fanout limit, with an even number of inversions to every ``SCE`` pin, no spare taken, no buffer left without a load, the three ``test_mode`` nets pruned to the wire that the reset bypasses need with one stub on Metal5, and the new branches routed on Metal2 to Metal4 with every other net near them held (physical design, section Clock gate test enable from scan_en);
- a third timing mode, ``capture``, in both configurations, with one clock per capture cycle and a reset crossing entry of its own, and the ``scan_en`` bound checked at every ``SCE`` pin;
- its own checks: the layer comparisons with 4.0, the equivalence of the routed netlist with the 4.1 RTL at ``test_mode`` 0 and 1 and of the 4.1 RTL with the 4.0 RTL, the scan capture simulation with the 4.0 netlist and a stuck copy failing it, the project's own stuck-at fault simulation of 4.0 and 4.1, the scan shift, the four-state reset run and the spare, pin, view, slice, clock and stall checks; the sign-off configuration ``signoff/khanka_dve_gate_test_enable.toml`` with ``[frozen]`` from Via4 up and goals of no cell changed, at most 24 nets rerouted and the 4.0 goals;
- the 4.1 views in ``views/gate_test_enable/``, naming layout revision 4.1.

The whole sign-off of the 4.1 layout gave SIGNOFF PASS with 31 checks passed (run 33 in ``runs/``): 0 cells added, removed, moved or resized, 12 nets rerouted, die 1,272,795 um2, 28.43 mW and 6,466 nJ on the workload in 33,310 cycles and 227,444.7 ns, setup +0.397 ns, hold +0.111 ns, shift and capture +0.773 ns, 0 DRC markers, LVS clean, drop 0.040%. The capture simulation passes 403 loads on 4.1, and the fault simulation finds 97 of the 116 faults on the gates' ``GATE`` pins, against none in 4.0.

Release 4.1 leaves open what release 4.0 leaves open, save scan capture, which is now timed and simulated, and the enables of the gates, which scan now observes. It also leaves:

- a one-clock capture cannot test the enable at 1 of ``u_tile_ram.u_cg_even_rows`` and ``u_cg_odd_rows``, or a fault that keeps either closed, since their registers take the SRAM outputs; their enable at 0 fails on a bad gate only where the SRAM's word differs from the held bit (design review, row S65). In 5.0 the capture registers take a select between the SRAM output and its held copy and are tested at both values, and the same holds instead for the two held-register gates;
- the beat gate's enable is the ``fs_data_valid`` input and is tested only where the chip's patterns drive that pin in capture;
- the capture simulation's reference is the synthesized 4.1 netlist, so the RTL's own behaviour in capture rests on the equivalence runs, and the difference of the 4.1 RTL from 4.0 at ``test_mode`` 1 is checked only at the 16 points that the checker names;
- the fault simulation uses random patterns alone, and its 4.1 coverage (85.54%) lies below that of 4.0 (86.23%), because random loads seldom open the register-write decodes; the chip's ATPG reach is not shown;
- ``ID`` does not tell 4.0 from 4.1, so the chip must know each part's mask revision before it picks a pattern set;
- the reset paths are not tested by scan, since both resets are held inactive in capture, and scan patterns of 4.0 fail on 4.1 and the other way round.

Release 4.0
-----------

Release 4.0 is the block's cost-reduced derivative. It keeps the function, ports, registers, power recovery and clock of release 3.0 cycle for cycle, ``ID`` 0x4B44_5603 included, so software sees no difference, and puts each tile bank on a single-port ``RM_IHPSG13_1P_256x32_c2_bm_bist`` in place of the two-port SRAM. The four macros take 197,954 um2 against 385,067 um2, and the die is 1,374.36 x 926.10 um against 1,560.12 x 1,047.06 um, 22.1% smaller. The pins keep their names, sides, layers and order along each side, but their positions move, so the chip needs a new placement of the block, all masks new and the 4.0 views, whose first line names the layout revision, 4.0, single-port SRAMs (integration notes).

It contains:

- the RTL with the single-port wrapper ``sram_1p_256x32`` behind the ports of the two-port wrapper: ``A_MEN`` the write or the read enable, ``A_WEN`` the write enable, ``A_REN`` its complement so that no fill writes through, the address selected by the write enable, and an assertion that the write and read enables never meet (specification, section Memory);
- the layout with the outline derived again from the 4.0 netlist at 3:2 and 53%, the pins in the order of the 3.0 LEF (now in ``views/release_3_0/``) centred in each interface's window, the capture registers in two rows under their ``A_DOUT`` pins, ``A_CLK`` buffered against its capture registers, the stall-path search starting from every ``A_MEN`` and ``A_REN``, and ``scan_en`` bounded in the layout's constraints by the shift period less its input budget instead of freed (physical design document, section Single-port SRAMs and the smaller die);
- its own checks, with the wrapper's directed run and its 27 mutants, the read checker on the single-port pins, the pin check against the 3.0 LEF without positions, the feed-point check, and the equivalence with the 3.0 RTL outside the wrappers and with a broken copy of it; the sign-off configuration with goals on die area (1,300,000 um2), power and energy at the figures that 3.0 reached (28.48 mW, 6,478 nJ), and workload length (227,445 ns) and cycles (33,310) as in 3.0;
- the chip's feed points made again over the 4.0 die (1,704 crossings against 2,187), and the 4.0 views in ``views/``, with the spare table; ``make release-3.0`` rebuilds and signs off 3.0 from its commit, and gave SIGNOFF PASS with 30 checks in 37.2 minutes and the figures of run 28 (run 30).

The whole sign-off of its layout gave SIGNOFF PASS with 30 checks passed (run 31 in ``runs/``): die 1,272,795 um2, 28.43 mW and 6,466 nJ on the workload in 33,310 cycles and 227,444.7 ns, setup +0.397 ns, hold +0.111 ns, shift +0.773 ns, 0 DRC markers, LVS clean, drop 0.040%. The routed netlist is compared with the 4.0 RTL at ``test_mode`` 0 and 1, and the 4.0 RTL with the 3.0 RTL outside the SRAM wrappers, which proves only that nothing outside the wrappers changed. The release is commit ``1611c1b``. On a clean checkout of it, ``make signoff`` gave SIGNOFF PASS with every own check passing and the record check matching run 31, and the release run gave SIGNOFF PASS with nothing open (run 32 in ``runs/``).

Release 4.0 leaves open what release 3.0 leaves open, apart from the energy goal, which no longer rests on the estimated savings of 2.0 but is the figure that 3.0 measured. It also leaves:

- the single-port macro's behaviour on a write comes from the kit's simulation model: with ``A_REN`` at 0 ``A_DOUT`` keeps the last word read, and with ``A_REN`` at 1 the write goes through to ``A_DOUT``. The datasheet does not say what the silicon does on a write with ``A_REN`` at 1, and the held word across a fill rests on the model (specification, section Memory);
- every idle edge of a macro has ``A_REN`` at 1 and costs 0.30 pJ, about 41 nJ of the workload, as ``B_REN`` did in 3.0, since driving ``A_REN`` from the read enable would put a second pin on the stall path;
- ``A_DLY`` tied to 0 is caught by no simulation, since the kit's model ignores the pin, so its value is unchecked (verification document, section Release 4.0);
- a swap during a fill cannot be made from the ports, and the directed run reaches it only by forcing the cache controller's tag clear;
- the locked testbench's hit and cdc runs pass with ``A_REN`` tied to 1; its other ten runs and the wrapper's directed run catch it;
- the equivalence run against the 3.0 RTL leaves the wrappers out on both sides, so a wrapper that wrote through would pass it, and it pairs no registers; the wrapper's behaviour rests on simulation (design review, row S50);
- sign-off holds ``scan_en`` by case analysis in both modes and times no path from it; the layout bounds its tree by 30 ns, and its hold is timed in the layout only with an input delay of 0. From 4.1 that bound is checked at every ``SCE`` pin.

Release 3.0
-----------

Release 3.0 is the block's 148.5 MHz speed grade. It keeps the function, ports, registers and power recovery of release 2.0 cycle for cycle, ``ID`` 0x4B44_5603 included, so software sees no difference, and closes ``clk`` at 6.734 ns instead of 7.1428 ns. At the locked floor of 0.45 pixels per cycle that is 66.8 Mpixel/s. The die, the core and every pin are those of 2.0, so the block drops into the chip's 2.0 slot, with all masks new and the 3.0 views (integration notes).

It contains:

- the RTL with three changes that keep every register's behaviour, from the path classes of the 2.0 RTL at 6.734 ns: the SRAM read enables formed from the hit apart from the global enable, the held word's registers on an enable of their own, the almost-full flag chosen by write and read among compares of the registered occupancy, and the horizontal sum choosing the weights 0 and 16 after its product (physical design document, section Timing at 148.5 MHz);
- synthesis at its high effort with 5% more late derate than layout, the floorplan keeping the 2.0 outline and pins while the netlist fills it to within 0.5 points of 53%, ``B_CLK`` buffered against the latest of its capture registers, a tighter skew bound for the tree builder, and the free test pins without a setup check in the layout's constraints;
- its own checks, with the pin check against the 2.0 LEF positions included, the equivalence with the 2.0 RTL and a broken copy of it, a directed test of the read checker for the top address bits, a four-state field per bank for unknown words at weight 0, mutants of the almost-full compares, and the reset and latency runs at the new period; the sign-off configuration with goals on energy (6,590 nJ), power (28.98 mW), workload length (227,445 ns) and cycles (33,310);
- the 3.0 views in ``views/``, with the spare table; ``make release-2.0`` rebuilds 2.0 from its commit.

The whole sign-off of its layout gave SIGNOFF PASS with every goal met (*Whole sign-off of the 3.0 layout*, run 28 in ``runs/``): 28.48 mW and 6,478 nJ on the workload in 33,310 cycles and 227,444.7 ns, setup +0.486 ns, hold +0.113 ns, shift +1.011 ns, 0 DRC markers, LVS clean, drop 0.043%. The routed netlist is proved equal to the 3.0 RTL at ``test_mode`` 0 and 1, and the 3.0 netlist equal to the 2.0 RTL at the outputs and SRAM pins. The release is commit ``6a69e1f``. On a clean checkout of it, ``make signoff`` gave SIGNOFF PASS with every own check passing, and the release run gave SIGNOFF PASS with nothing open (*Release 3.0*, run 29 in ``runs/``).

Release 3.0 leaves open what release 2.0 leaves open (section Known limitations), and also:

- the locked testbench misses two new mutants of the read enables, the held word's enable blind to a miss in one bank and a read term that ignores ``lk_valid``; both only add reads, and the own read checker catches them (verification document, section Release 3.0);
- the equivalence run against the 2.0 RTL proves the outputs and SRAM pins equal with the registers free, not paired one to one; no register pairing is proved, and the side-by-side simulation of the design review that found no register differing is not part of the repository;
- synthesis joins the per-bank copies of the hit that the RTL writes into one net with eight loads (design review, row S39);
- the three compares of the almost-full flag are checked at the ports only through the assertion beside the flag, which sign-off's build of the bench leaves out;
- the energy goal rests on the estimated savings of 2.0; no layout with a saving undone was run against it (row S37).

Release 2.0
-----------

Release 2.0 is the block's first all-layer respin. It keeps the function and ports of release 1.3 cycle for cycle, ``ID`` 0x4B44_5603 included, so software sees no difference, and recovers the power that clocked registers holding their value. On the workload it draws 26.97 mW at the typical corner, against 44.24 mW for 1.3 and a goal of 32.5 mW (physical design document, section Power). The die is smaller, 1,560.12 x 1,047.06 um against 1,583.64 x 1,062.18 um, since the clock gates removed the registers' hold multiplexers, and its pins keep the names, sides, layers and order along each side of 1.3 (integration notes). The chip therefore needs a tape-out of all layers, a new placement of the block and the new views.

It contains:

- the RTL with the 1.1 and 1.3 changes folded in (commit ``c9834f6``), 47 new clock gates for the configuration registers, the cache tags, the fill port's beat register and the output entries, and SRAM reads only where the bank's weight is not zero and its outputs do not already hold the word;
- the layout flow from synthesis to GDS with the outline derived again, the pins placed in the 1.3 order, the spare cells of the 1.2 plan placed by the flow after global placement, and the post-route ECO;
- its own checks, with the pin check against the 1.3 LEF, the spare check and the equivalence with the 1.3 RTL; the sign-off configuration ``signoff/khanka_dve.toml`` with goals on power, energy, workload length and cycles;
- the 2.0 views in ``views/``, with the spare table.

The whole sign-off of its layout gave SIGNOFF PASS with every goal met (*Release 2.0 layout, whole sign-off*, run 21 in ``runs/``): 26.97 mW and 6,509 nJ on the workload in 33,310 cycles and 241,346.5 ns, setup +0.416 ns, hold +0.114 ns, shift +0.786 ns, 0 DRC markers, LVS clean, drop 0.050%. The routed netlist is proved equal to the 2.0 RTL at ``test_mode`` 0 and 1, and the 2.0 netlist equal to the 1.3 RTL with the two listed changes written in. The release is commit ``abc1d71``. On a clean checkout of it, ``make signoff`` gave SIGNOFF PASS with every own check passing, and the release run gave SIGNOFF PASS with nothing open (*Release 2.0*, run 23 in ``runs/``).

Release 2.0 leaves open what releases 1.0 to 1.3 leave open (section Known limitations), and also:

- the locked testbench does not catch two mutants of the new read enables, one that reads more banks than needed and one that can skip a needed read of the odd rows (verification document, section Release 2.0); an own checker of the read rule stands beside it;
- the equivalence checker lists at most 16 of the registers that differ from the 1.3 RTL, so the listed differences are checked on that subset, and the proof with the two changes written into the 1.3 RTL stands for the rest;
- the 47 new gates head 518 clock buffers that are idle while their gate is closed, which cost area and leakage only;
- ``fs_data_valid`` now reaches a clock gate's enable as well as its register at the north edge.
- scan cannot observe the enables of the 47 new gates, since ``test_mode`` holds them open in capture (design review, row S30);
- after routing and the ECO the block stands at about 58% utilization, against 56.29% at placement, and only placement is judged (row S31).

Release 1.3
-----------

The sections of releases 1.0 to 1.3 describe each as it stands at its release commit, where the files and targets they name are found; since 2.0 they are not on the main line.

Release 1.3 is the first metal-only change of the block, made with the spare cells of release 1.2. A start event in the cycle of a swap now sets ``OVERRUN`` too, since such an event waits a whole field behind the new one, and ``ID`` reads 0x4B44_5603 (interface document, sections Registers, Coefficient sets and field start, and Where requests meet). Nothing else that software sees changes. The layout is that of 1.2 in every base layer and in Via3, Metal4 and everything above, so a chip that has taped out 1.2 takes 1.3 with new Metal1, Via1, Metal2, Via2 and Metal3 masks alone (integration notes, section Metal-only change of release 1.3).

It is an ECO on the routed layout of release 1.2 and contains:

- the patches of ``eco/overrun_swap`` for the RTL, the reference model and the testbench, which ``make metal-copy`` applies after those of 1.1;
- the change on the 1.2 database, ``eco/overrun_swap/change.tcl``, which finds every cell and net by query and takes three spares of cluster c064, its what-if (``make metal-whatif``) and the layout script ``eco/overrun_swap/layout.tcl``, which routes only the changed nets on Metal1 to Metal3 and adds, removes, moves or resizes no cell;
- its sign-off configuration ``signoff/khanka_dve_overrun_swap.toml``, with the same limits, the resynthesized 1.3 netlist, a ``[frozen]`` table that starts at the 1.2 routed database and keeps every base layer and Via3 and above, and goals of 0 cells added, removed, moved and resized and at most 22 nets rerouted;
- the own checks of the change (``make metal-checks``): equivalence with the 1.3 RTL, a proved difference from the 1.2 RTL at the listed points only, the 1.3 testbench failing on the 1.2 RTL at exactly the listed checks, the set-term mutants, the spare check with the used spares, and the scan, reset, view, slice, clock and utilization checks;
- the 1.3 views in ``views/overrun_swap/``, with a spare table that marks the used spares and what they drive.

The release is commit ``54b0a23``. On a clean checkout of it, ``make signoff`` gave SIGNOFF PASS for releases 1.0, 1.1, 1.2 and 1.3, and the release run of the 1.3 configuration gave SIGNOFF PASS with nothing open (*Release 1.3*, run 19 in ``runs/``). The whole sign-off of the 1.3 configuration gave SIGNOFF PASS (*Metal-only change on the release 1.2 layout*, run 18): 0 cells added, removed, moved or resized, 12 nets rerouted, no change in Via3 or above, setup +0.367 ns and hold +0.113 ns as in 1.2, 0 DRC markers, LVS clean, drop 0.042%. The changed paths keep at least 1.842 ns of setup and 0.296 ns of hold. The routed netlist is proved equal to the 1.3 RTL at ``test_mode`` 0 and 1, and differs from the 1.2 RTL at the listed points only.

Release 1.3 leaves open what releases 1.0 to 1.2 leave open, apart from the swap-cycle event, which now sets ``OVERRUN``, and the metal-only change, which has now been made and judged with ``base_layers`` kept. It also leaves:

- with an empty window, an event sampled on the edge after the last pixel sets ``OVERRUN`` although no field is late, since the bit follows the state in the event's cycle (design review, row S17);
- with cluster c064's spares taken, one logic cell lies 169.4 um from the nearest free ``nand2_1`` and four lie up to 174.7 um from the nearest free ``nand3_1``, beyond the plan's reach of 165 um, the farthest being the capture register ``u_tile_ram.capture_bank3[7]`` of SRAM bank 3;
- the equivalence checker names only the first difference it proves, so the comparison with the 1.2 RTL shows ``OVERRUN``, and the ``ID`` difference is shown by the bench on the 1.2 RTL;
- the two 1.1 gates that the change bypasses (``u_cfg_regs.eco_overrun_overrun_next`` and ``u_cfg_port.eco_overrun_read_data_0``) stay in place with open outputs, and ``ID`` bit 1 is still set by the 1.1 ``or2``.

Release 1.2
-----------

Release 1.2 adds spare cells to the routed layout of release 1.1, so that the chip can take a later logic change of the block in the metal and via masks alone. The function, ports, outline, pins, supply straps, scan chains and clock insertion are those of 1.1, so 1.2 takes 1.1's place in the chip, which then needs a tape-out of all layers once. The 966 spares stand in 138 clusters with 276 tie cells, and every logic cell lies within 165 um of a spare of every kit cell (integration notes, section Spare cells).

It is an ECO on the routed layout of release 1.1 and contains:

- the plan ``eco/spare_cells/plan.txt`` and its generator ``eco/spare_cells/plan.py``, which derives the clusters from the 1.1 layout;
- the ECO script ``eco/spare_cells/layout.tcl``, which places the spares and ties into free sites of the 1.1 database, moves none of its cells and routes the 276 tie nets;
- its sign-off configuration ``signoff/khanka_dve_spare_cells.toml``, with the same limits, a ``[frozen]`` table that starts at the 1.1 routed database, and goals on the cells moved (0), removed (0) and added (1,242) and the nets rerouted (at most 552);
- the spare check (``make spare-check``), the timing what-ifs of the spares (``make spare-reach``), and the 1.2 views with the spare table in ``views/spare_cells/``, written by ``make spare-handoff``.

The release is commit ``2537004``. On a clean checkout of it, ``make signoff`` gave SIGNOFF PASS for releases 1.0, 1.1 and 1.2, and the release run of the spare configuration gave SIGNOFF PASS with nothing open (*Release 1.2*, run 17 in ``runs/``). The whole sign-off of the spare configuration gave SIGNOFF PASS (*Spare cells on the release 1.1 layout*, run 16): 1,242 cells added, 0 moved or removed, 534 nets rerouted, setup +0.367 ns and hold +0.113 ns, 0 DRC markers, LVS clean, drop 0.042%, and the spares' leakage 0.23 uW of the 44.24 mW. The routed netlist is proved equal to the patched RTL of 1.1 at ``test_mode`` 0 and 1, and the eight chains shift at the lengths of 1.1.

Release 1.2 leaves open what releases 1.0 and 1.1 leave open, and also:

- a spare serves a path only where the path's slack covers the spare's delay (0.21 ns + 6.5 ps/um of distance at the slow corner), which leaves 337 of the 1,181 fold-stage registers, 30 of the resampler's 120, 90 of the output stage's 299 and 5 of the cache controller's 300 (the stall path among them) without one;
- the spares' delay comes from what-ifs with placement estimates, which time setup alone; hold after a change and the shift timing of a longer chain are not known;
- every tie net carries 8 loads, the fanout limit, so a change that moves an unused input to the other tie level must first free a load there;
- a spare flip-flop needs a clock leaf, a reset and a chain before use, and the clock tree gains a sink; a join to a distant leaf can use up the 74 ps left below the skew limit;
- the setup slack fell 6 ps, because the router moved 258 neighbouring wires to fit the tie nets;
- the placed utilization is 57.73%, so the block has no room for more spares under the 58% that the utilization check allows;
- no metal-only change has yet been made with the spares, so ``[frozen]`` with ``base_layers`` has not been run (release 1.3 has since made one).

Release 1.1
-----------

Release 1.1 adds ``STATUS`` bit 4 ``OVERRUN``, sticky, set when a start event is registered while ``FIELD_ACTIVE`` is 1 and cleared by ``CONTROL`` bit 2 or ``rst_n``, and reads ``ID`` as 0x4B44_5602 (interface document, sections Registers and Where requests meet). It has no new port, pin or register address, and the same outline, pins, supply straps and clock insertion as release 1.0, so it takes 1.0's place in the chip.

It is an ECO on the routed layout of release 1.0 and contains:

- the patches of ``eco/field_overrun`` for the RTL, the reference model and the testbench, which ``make eco`` applies to a copy of the 1.0 sources;
- the ECO script ``eco/field_overrun/layout.tcl``, which adds 19 cells into free sites of the 1.0 database, moves none of its cells, stitches the new flip-flop into chain 5 (now 486 flip-flops) and routes the 45 nets it touches;
- its sign-off configuration ``signoff/khanka_dve_field_overrun.toml``, with the same limits, a ``[frozen]`` table that starts at the 1.0 routed database, and goals on the cells moved (0) and added (at most 21) and the nets rerouted (at most 60);
- the 1.1 views in ``views/field_overrun/``, written by ``make eco-handoff``;
- in both configurations, the supply fed at the crossings of the TopMetal2 chip grid proposed in the integration notes, with the 3% drop budget split as 0.10% for the block and 2.90% for the chip.

The release is commit ``4304858``. On a clean checkout of it, ``make signoff`` gave SIGNOFF PASS for release 1.0 as released and for the ECO, and the release run of the ECO configuration gave SIGNOFF PASS with nothing open (*Release 1.1*, run 15 in ``runs/``). The whole sign-off of the ECO configuration gave SIGNOFF PASS (*Field-overrun ECO on the release 1.0 layout*, run 14): 19 cells added, 0 moved, 51 nets rerouted, setup +0.373 ns and hold +0.113 ns, 0 DRC markers, LVS clean, drop 0.042%. The ECO's routed netlist is proved equal to the patched RTL at ``test_mode`` 0 and 1 and unequal to the released RTL.

Release 1.1 leaves open what release 1.0 leaves open (section Known limitations), and also:

- a start event in the cycle of a swap waits a whole field behind the new one without setting ``OVERRUN``, since ``FIELD_ACTIVE`` is 0 in that cycle, as the bit's definition gives (release 1.3 sets it);
- the chip's TopMetal2 grid is proposed, not drawn, so its DRC, its TopVia2 cuts and current density are not analysed;
- the shift slack is 76 ps lower (+1.308 ns), since a register-port address bit on the worst crossing path drives one more gate.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``khanka_dve`` to chip integration: the kaleidoscope fold-and-resample engine of one DVE channel, hardened as a flat block in IHP SG13G2 at 140 MHz, with four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` SRAMs. The chip places two instances. The release is commit ``2b7d6a2``. Its layout is the one judged by the whole sign-off run *Whole sign-off with the changed lock* (run 11 in ``runs/``). On a clean checkout of the release, ``make signoff`` and the release run of sign-off both gave SIGNOFF PASS with nothing open and the figures of run 11 (*Release 1.0*, run 12).

The release contains:

- the RTL, frozen at commit ``a01a0e7``, with ``FOLD_STAGES`` = 2 (29,373 cells at synthesis), the bit-exact reference model and the self-checking testbench;
- the functional and scan-shift constraints;
- the layout flow from synthesis to GDS: floorplan, power grid, slice placement, scan insertion into eight chains, clock trunk and tree, routing, the post-route ECO stage and fill;
- the project's own checks and the sign-off configuration;
- the hand-off views and the integration notes.

Hand-off views
--------------

``make handoff`` rebuilds every view into ``build/handoff`` from a clean checkout, running the whole flow first where its results are missing: the GDS, the LEF, the routed netlist, the slow-corner SPEF, a Liberty view at the slow and at the fast corner, the two SDC files, the slice plan with its table of planned and final sites, and the spare table. The LEF, the two Liberty files and the spare table are also committed in ``views/``. Each begins with a line that names the layout revision (since 4.0) and ``make handoff``, and ``make views`` copies the built ones there. Every whole sign-off run compares the committed copies with the ones just built, and ``make view-check`` compares the Liberty arcs and the LEF with the routed layout. The GDS, netlist and SPEF are not committed. The integration notes give the outline, pins, supplies, clock insertion, port budgets, resets, test and what each instance needs.

Known limitations
-----------------

- DRC density rules are not checked, and the SRAMs are black boxes to DRC and LVS, the single-port SRAMs of 4.0 as the two-port ones before. A release run of sign-off leaves the kit's extra DRC rules out, as it does for every block above 10,000 cells; the whole run 11 ran them and found nothing.
- Up to 4.0 scan capture is neither timed nor simulated. From 4.1 capture is a timed mode and is simulated on the routed netlist (``make capture-sim``); a one-clock capture cannot test the enable at 1 of the two gates in front of the SRAM capture registers (the held registers in 5.0), or a fault that keeps either closed, the beat gate's enable is the ``fs_data_valid`` input, the capture simulation's reference is the synthesized netlist, and the reset paths are not tested by scan.
- The equivalence runs do not look for glitches on clocks and resets, and compare nothing with ``scan_en`` at 1.
- Power comes from a simulation without cell delays, so glitch power is left out.
- The checks on the design's own registers (swap edge, first sample after ``rst_n``) run only in the project's builds of the testbench, not in sign-off's.
- One mutant, ``read_fy`` of the resampler never reset, cannot be seen at any port; sign-off either replaces it as proved equal or lists it as a survivor, depending on whether its proof ends in time.
- The timing views hold clock-to-output and latency without the block's 5% OCV derates, while setup and hold include them.
- The clock trunk is a held spine from the south pin to a centre buffer, below which the tree builder balances every sink. It is not an H-tree. Up to 4.1 the pin and the buffer stand at the die's and the core's centre, in 5.0 at the clock sinks' centroid.
- The ECO stage repairs timing only. Releases 1.0 and 1.1 have no spare cells, and a logic change on them takes free sites, as the field-overrun ECO of release 1.1 does; release 1.2 has spares (section Release 1.2), three of which release 1.3 uses, and release 2.0 places the same plan in its own flow.
- The inside of the SRAMs is not checked. The pixels of 4.0 and 4.1 rest on ``A_DOUT`` keeping the last word read across a plain write, which the kit's simulation model does and the datasheet does not give; those of 5.0 do not. From 5.0 the wrapper run checks ``A_DLY`` and every other macro pin against the pin table; up to 4.1 ``A_DLY`` was checked by no simulation, since the kit's model ignores it.
- The locked testbench misses five mutants up to 4.1 and six in 5.0: ``read_fy`` never reset, which no port shows, four of the read enables, which only add reads and which the own read checker catches, and in 5.0 the held registers' select stuck at ``A_DOUT``, which the plain-write runs catch. Up to 4.1 it also passes the wrapper's ``A_REN`` mutant in two of its twelve runs; in 5.0 a fill that writes through no longer changes a pixel, and the wrapper run's pin check catches it.
- Sign-off's power prices the SRAM enables' duties apart, which shows the single-port macros 0.049 mW above the two-port ones although their enables spend the same energy (design review, row S53).
- Sign-off's own RTL-to-netlist check rests 651 of its compare points on random simulation; the own equivalence runs are whole proofs.
- ``make power-activity`` stops on registers that the RTL declares in a module and writes from generate blocks, so the registers' activity is not given from 3.0 on.
- With an empty window, a start event sampled on the edge after the last pixel sets ``OVERRUN`` although no field is late (design review, row S17).
- The chip's TopMetal2 grid is proposed, not drawn or checked.
- The fault simulation uses random patterns alone, so the chip's ATPG reach is not shown.
