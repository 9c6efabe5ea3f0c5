Khanka-DVE release notes
========================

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

- a start event in the cycle of a swap waits a whole field behind the new one without setting ``OVERRUN``, since ``FIELD_ACTIVE`` is 0 in that cycle, as the bit's definition gives;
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

``make handoff`` rebuilds every view into ``build/handoff`` from a clean checkout, running the whole flow first where its results are missing: the GDS, the LEF, the routed netlist, the slow-corner SPEF, a Liberty view at the slow and at the fast corner, the two SDC files and the slice plan with its table of planned and final sites. The LEF and the two Liberty files are also committed in ``views/``; each begins with a line naming ``make handoff``, and ``make views`` copies the built ones there. Every whole sign-off run compares the committed copies with the ones just built, and ``make view-check`` compares the Liberty arcs and the LEF with the routed layout. The GDS, netlist and SPEF are not committed. The integration notes give the outline, pins, supplies, clock insertion, port budgets, resets, test and what each instance needs.

Known limitations
-----------------

- DRC density rules are not checked, and the SRAMs are black boxes to DRC and LVS. A release run of sign-off leaves the kit's extra DRC rules out, as it does for every block above 10,000 cells; the whole run 11 ran them and found nothing.
- Scan capture is neither timed nor simulated. Scan shift is simulated through all eight chains of the routed netlist, and the capture configuration (``test_mode`` at 1) is proved equal to the RTL by the equivalence checker.
- The equivalence runs do not look for glitches on clocks and resets, and compare nothing with ``scan_en`` at 1.
- Power comes from a simulation without cell delays, so glitch power is left out.
- The checks on the design's own registers (swap edge, first sample after ``rst_n``) run only in the project's builds of the testbench, not in sign-off's.
- One mutant, ``read_fy`` of the resampler never reset, cannot be seen at any port; sign-off either replaces it as proved equal or lists it as a survivor, depending on whether its proof ends in time.
- The timing views hold clock-to-output and latency without the block's 5% OCV derates, while setup and hold include them.
- The clock trunk is a held spine from the south pin to the core centre, below which the tree builder balances every sink. It is not an H-tree.
- The ECO stage repairs timing only. There are no spare cells; a logic change takes free sites, as the field-overrun ECO of release 1.1 does.
