Khanka-DVE verification
=======================

``khanka_dve`` is verified by one self-checking testbench, ``khanka_dve_tb``, which drives the block through its ports and compares every pixel, tile request and register value with a reference model. Where no port shows an outcome, the project's own builds of the bench also check the design's own registers (section State checks). Own tests measure the hit latency, look for unknown control outputs and shift the scan chains of the laid-out netlist. The testbench runs from the project root. ``make bench`` runs its twelve runs in the simulator (``tools/sim.mk``) and ``make bench-verilator`` on a Verilator build, both with the state checks; sign-off runs the same twelve in Verilator from the plusargs in ``design.json``, without them.

Testbench
---------

Stimulus
^^^^^^^^

Register sets come from the cases in ``tests/cases``, each a list of register writes with a one-line description. The bench reads them from ``tb/vectors``, which ``tb/gen_vectors.py`` generates from the cases with the Python model (``make vectors`` fails on stale vectors). A register-port master performs four-phase transfers on ``cfg_clk``, and in the keyer and reset runs it holds ``cfg_req`` for up to two cycles after ``cfg_ack`` has risen. Field starts are pulses of ``field_start`` of one to three cycles. Inputs are driven 0.5 ns after the rising edge and outputs are sampled at the falling edge. Random choices come from a xorshift generator seeded by ``+seed``, so that every run repeats exactly.

Models
^^^^^^

============================ ================================================================================================
model                        function
============================ ================================================================================================
reference model              a bench copy of the specification's arithmetic: address generator, fold program, tap reflection, direct-mapped cache with fills in bank order, bilinear filter. It gives each field's pixels with their flags and its tile requests in order.
Python model                 ``model/khanka_model.py``, with its own unit tests (``make model-test``). Its pixels and tiles are stored in ``tb/vectors``, and every case run is compared once with the bench model before use.
frame store                  takes requests with ``fs_req_ready`` always 1 or random, returns 32 beats after a fixed latency of 40 cycles or a random one of 1 to 60, with optional gaps between beats and random beats offered outside fills. The source image is a hash of (x, y), the same in both models.
keyer                        drives ``px_ready`` with a set probability, holds it low for a whole field, holds the last pixel of a field until a chosen edge, or holds it low for long periods (bursts, below)
============================ ================================================================================================

Scoreboard
^^^^^^^^^^

Each start event queues an expected field. A transferred pixel is compared with the next pixel of the head field, including ``px_line_end`` and ``px_field_end``. At a field's last pixel the tile requests seen since the previous field must equal the model's list. Where the specification allows two outcomes (a commit or a shadow write racing a start event) a field carries two candidate sets, whose first pixels differ, and the pixels decide which one is followed. A field that may or may not occur (a start event close to a swap) is marked optional and is skipped when its first pixel does not appear. A reset of ``rst_n`` empties the queue.

Checks
^^^^^^

The following are checked in every cycle of every run:

- every transferred pixel and its flags against the model, and no pixel with no field expected
- ``px_valid`` and ``fs_req_valid`` stay 1 with unchanged data until the transfer
- ``fs_data_ready`` is 1 exactly from the second edge after the request transfer until the 32nd beat, and no beat is taken outside a fill
- at most one request is outstanding, and none is raised before the edge after the 32nd beat
- ``px_valid``, ``fs_req_valid`` and ``fs_data_ready`` are 0 while ``rst_n`` is low, and ``cfg_ack`` is 0 while ``cfg_rst_n`` is low
- ``cfg_ack`` rises only while ``cfg_req`` is 1, and ``cfg_rdata`` is stable while ``cfg_ack`` is 1 after a read
- ``cfg_ack`` never falls while ``cfg_req`` is 1, outside ``cfg_rst_n`` (a concurrent assertion)
- every transfer is acknowledged within 400 ``cfg_clk`` cycles, and a watchdog ends a run after 3 ms of simulated time

The RTL's own assertions (FIFO overflow and underflow, one access per request, held request stable) are compiled in with ``--assert``.

State checks
^^^^^^^^^^^^

Sign-off's rules forbid a bench that reaches inside the design, and its gate-level runs of the same bench have none of the RTL's names. The checks on the design's own registers are therefore compiled only with the define ``KHANKA_STATE_CHECKS``, which ``make bench`` and ``make bench-verilator`` give (``TB_DEFINES`` in ``tb/bench.mk``) and sign-off does not. They read ``u_cfg_regs.swap``, ``start_pending`` and ``start_commit`` and the core reset ``core_rst_n`` by hierarchical name:

- the swap lands 2 edges after the edge that first samples ``field_start`` at 1 when no field is active (hit run, 7 fields), and 2 edges after the edge that takes the last pixel of a field when a start is pending (commit run, 19 cases);
- in each case of the swap races, ``START_PENDING`` and the recorded commit have the interface document's values just after both the swap and the second event have acted;
- ``field_start`` rising at the first sampling edge after ``rst_n`` leaves ``START_PENDING`` at 0 for 6 edges, and rising one edge later sets it for exactly one edge, before the swap clears it (both reset runs). The core reset is required to end on the second rising edge after ``rst_n`` rises, which shows that the bench placed the rise on the first sampling edge.

Before the first judged reset the bench pulses both resets once. From a random start a reset synchronizer can already hold 0, so the fall of its input makes no edge on its output, and in simulation the registers behind a clock gate that the stale state keeps closed are never reset. The first pulse sets the synchronizers to 1, and the ports are judged from the second. In hardware the asynchronous reset acts on its level, so this concerns simulation alone.

Runs
----

The cycles are simulated ``clk`` cycles. The seconds are the wall-clock time of each run in ``make bench`` in the simulator, compile included, and in ``make bench-verilator``, run alone, on commit 28f47c3, whose RTL is that of the freeze, with the bench changes of this document. All twelve take 2.0 s in the simulator and 1.2 s on Verilator (after a build of about 2 minutes).

========================================= ======== ========= ========= =====================================================================
run                                       cycles   simulator Verilator checks
========================================= ======== ========= ========= =====================================================================
``test=workload``                         33,792   0.17      0.09      the workload case with ``px_ready`` always 1 and a fill latency of 40, prints ``pixels_per_cycle``, which must be at least 0.45
``test=hit``                              5,480    0.09      0.02      the hit case of ``FOLD_STAGES`` steps in one tile with a fill latency of 1, prints ``hit_pixels_per_cycle``, which must be 1.0; the delays of a field start, then six short fields of 2 to 4 passes
``test=keyer +seed=1``                    54,530   0.19      0.13      nine cases back to back with ``px_ready`` at 50, 15 and 90%, then the burst check on an eight-step case
``test=keyer +seed=2``                    54,477   0.18      0.13      the same with another seed
``test=fillready +seed=3``                17,853   0.14      0.04      four cases with random ``fs_req_ready``, random fill latency, gaps between beats and beats offered outside fills
``test=fillready +seed=4 +ready_high``    17,414   0.13      0.04      the same with ``fs_req_ready`` always 1
``test=program8``                         30,518   0.15      0.07      four programs of 5 to 11 steps, then lengths 0 to 3, 8 and 13 on one set
``test=commit +seed=5``                   178,937  0.31      0.42      reset values, masks, ``COMMIT`` and ``REFUSED``, ignored writes, ``CONTROL`` while ``COMMIT`` is 1, delayed and merged starts, empty windows, the races of the interface document and start events on exact edges round the swap
``test=edges``                            3,583    0.10      0.01      taps outside every edge, saturating reflections, accumulators at the 32-bit limits, one-column and one-pixel sources
``test=resets +seed=6``                   31,525   0.19      0.08      ``rst_n`` and ``cfg_rst_n`` alone and together in traffic, transfers over ``rst_n`` and ``field_start`` round ``rst_n``, including its first sampling edge
``test=resets +seed=8``                   31,346   0.17      0.08      the same with another seed
``test=cdc +seed=7``                      30,975   0.15      0.08      ``cfg_rst_n`` in every ``cfg_clk`` cycle of a write, at several phases
========================================= ======== ========= ========= =====================================================================

The simulator and Verilator print the same lines in every run, figures included. The simulator's times are mostly its compile, which it repeats for each run.

Register port and commit
^^^^^^^^^^^^^^^^^^^^^^^^

The commit run writes all ones to every address below 64 and checks the read-back masks, ID and the unlisted addresses. With ``COMMIT`` at 1 it writes ID, STATUS and six unlisted addresses and requires ``REFUSED`` to stay 0 (interface document, section Coefficient sets and field start), then checks that a shadow write is refused and that ``CONTROL`` bit 1 clears ``REFUSED``. With ``COMMIT`` at 1 and ``REFUSED`` at 0 it writes 1, 0 and every bit but bit 1 to ``CONTROL``, and after each requires ``STATUS`` to show ``COMMIT`` alone and the shadow set to be unchanged (interface document, section Registers). It sweeps a commit write over 40 offsets round a start event and a shadow write over 30 offsets round a copying swap; each sweep must see both outcomes. Then it places a second start event on exact edges round the swap at the end of a field.

Delays of a field start
^^^^^^^^^^^^^^^^^^^^^^^

The bench holds the interface document's delays as constants: ``START_TO_SWAP`` (2), ``LAST_PIXEL_TO_SWAP`` (2), ``SWAP_TO_VALID`` (53) and ``PASS_EDGES`` (4 x ``FOLD_STAGES`` + 1). The hit run takes its fill at the earliest, with a fill latency of 1 (request taken as it rises, beats on consecutive edges from the first that can take one), and asserts from the ports that ``px_valid`` rises with the first pixel 55 edges after the edge that first samples ``field_start`` at 1 and that the first pixel is taken one edge later. It repeats this on a four-pixel window with lengths ``FOLD_STAGES`` + 1 to 8, whose further steps use a mirror that keeps the window's points, so that the first footprint stays in the one tile (the bench model checks it): 64, 73 and 82 edges for 2, 3 and 4 passes.

Start events round the swap
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The swap at the end of a field lands on edge t + 2, where edge t takes the field's last pixel. The commit run holds the last pixel of a field of 24 pixels until a chosen edge t, with a start pending, and raises ``field_start`` for a second event so that it is first sampled on edge t + 1 + rel: rel 0 is the cycle of the swap, -1 the cycle before and 1 the cycle after. The next field is held at the port while ``STATUS`` is read. Each case asserts one outcome, from the ports: ``STATUS`` during the next field (``FIELD_ACTIVE`` alone when the event merged; with ``START_PENDING``, and with ``COMMIT`` when it is still 1, when it did not), the register set of each following field by its pixels, with an uncommitted change written after the swap that only a wrongly recorded commit would copy, and ``STATUS`` 0 at the end. With the state checks it also asserts the swap's edge, ``START_PENDING`` and the recorded commit.

- Copying swap, the first event having recorded ``COMMIT`` at 1, at rel -6 to 9: up to -1 the event merges and the swap copies set b once; from 0 on it sets ``START_PENDING`` again, records ``COMMIT`` at 0 as the swap leaves it, and the next field repeats b without the uncommitted change.
- Late commit, written after the first event, which recorded 0, at rel -1, 0 and 1: at -1 the event merges and records ``COMMIT`` at 1 again, so the swap copies b; at 0 and 1 the swap keeps set a, the event records ``COMMIT`` at 1, and the field after copies b.

Resets
^^^^^^

The reset runs interrupt traffic with ``rst_n`` of minimum length at random phases and then require every register at its reset value. A sweep places a ``rst_n`` pulse of 4.1 cycles at 24 offsets from 0 to about 119 ns after the rise of ``cfg_req``, once for a write and once for a read, with the host holding ``cfg_req`` up to two cycles after ``cfg_ack``. Every transfer must be acknowledged, a write must end at 0 or at its new value, with both outcomes seen, and a read must return the old value or 0. The runs also check ``field_start`` held high through ``rst_n``, start events while ``rst_n`` is low, ``field_start`` rising at the first and at the second sampling edge after ``rst_n`` (on the design's registers, section State checks; ``STATUS`` must read 0 after each), a commit in flight over ``rst_n``, ``cfg_rst_n`` alone in traffic and a transfer in the first ``cfg_clk`` cycle after it. The cdc run asserts ``cfg_rst_n`` in each of the first 12 cycles of a write at four phases, with the request held or dropped, and round the crossing at 26 finer phases. An interrupted write must be performed once with its own data or not at all, never on another register, and must not be acknowledged.

Pixel output bursts
^^^^^^^^^^^^^^^^^^^

In the keyer runs an eight-step case (four passes at ``FOLD_STAGES`` = 2) is run with ``px_ready`` held low for at least 160 cycles and until 150 cycles have passed without a fill, which leaves the pipeline time to fill the port. Then ``px_ready`` is held high, and the pixels at the port must leave on 8 consecutive edges (interface document, section Pixel output). Each release takes 8 to 15 pixels before the next hold, so that the holds start at every position of the fold ring's groups of pixels. A hold starts only while at least 8 pixels of the field are still to come, and each run must complete at least 20 bursts (62 in both keyer runs).

Figures
-------

The figures below come from the same standalone run, and sign-off's bench check reported the same values.

======================== ======== ==========================================================================================
figure                   value    counted as
======================== ======== ==========================================================================================
``pixels_per_cycle``     0.4919   16,384 pixels over the 33,310 cycles from the edge that samples ``field_start`` at 1 to the edge that transfers the last pixel, in the workload run with 7 fills
``hit_pixels_per_cycle`` 1.0000   4,096 pixels over the cycles from the first to the last pixel transfer, both counted, in the hit run with 1 fill
``cycles``               33,310   the cycle count of ``pixels_per_cycle``
======================== ======== ==========================================================================================

The workload folds into 7 of the 16 tiles of its source region, not all 16, so it makes 7 fills against the specification's estimate of 16.

Own tests
---------

================= ====================================================================================================================
test              function
================= ====================================================================================================================
``latency``       runs a two-row window of ``FOLD_STAGES`` steps inside one tile and measures, for each pixel folded after the fill, the cycles from the load of the last fold stage's output register to the load of the port register. It takes both loads from signals inside the design. ``make latency`` runs it in the simulator.
``xcheck``        a four-state run with the kit's cell and SRAM models from an unknown start. After both resets every ``clk`` and ``cfg_clk`` cycle checks that the control outputs and ``cfg_ack`` are known, over a field with fills and back-pressure and over fields cut by each reset alone. ``make xcheck-negative`` leaves ``fs_req_ready`` unknown and must fail.
``scan``          shifts pseudo-random patterns through the eight chains of the placed or routed netlist with ``test_mode`` and ``scan_en`` at 1, after tracing each chain against the layout's chain report. A target that cuts one link must fail on that chain alone.
================= ====================================================================================================================

The tests are placed in ``tests/latency``, ``tests/xcheck`` and ``tests/scan``, each with its README. Run here on the RTL of commit f49240a:

================================ ================================================================
command                          result
================================ ================================================================
``make latency``                 hit latency 6 cycles over 125 pixels, limit 7
``make xcheck``                  1,743 ``clk`` and 622 ``cfg_clk`` samples, 0 unknown
``make xcheck-negative``         fails as it should, ``fs_req_valid`` unknown from the first request
================================ ================================================================

The scan test needs a laid-out netlist and was not run for this document.

The equivalence checker compares the laid-out netlist with the RTL in two configurations: the functional one, with ``test_mode`` and ``scan_en`` held at 0, and the capture one, with ``test_mode`` held at 1 and ``scan_en`` at 0. In the capture configuration every clock gate is open and both reset synchronizers are bypassed, so the asynchronous clears of the registers come straight from ``rst_n`` and ``cfg_rst_n``. Both resets are left free to change at any edge, not applied once at the start, so the reset paths are compared throughout the run and not only at start-up. The placed and routed netlists were found equivalent in the capture configuration (target ``equivalence-test-mode``, run on 23 December 2026 on the layout whose ``6_final.v`` has sha256 c010256c). A copy in which the bypass mux of ``u_rst_sync`` takes the synchronizer's output in place of ``rst_n`` was found not equivalent, with that mux named among the suspect cells, while the functional comparison passed the same copy.

Random starts
-------------

Sign-off's gate-level simulation starts from random register and memory values. The same starts were applied to the RTL bench built with ``--x-initial unique``, running all twelve runs with ``+verilator+rand+reset+2`` and seeds 1 to 4, and once with all ones. Before the bench pulsed the resets twice, seed 1 failed in every run. A pixel with ``px_line_end`` and ``px_field_end`` set left the port at cycle 166 (1.186 us) with no field started. In a build with waveform tracing, whose random values differ, seeds 2, 5, 7 and 9 of 2 to 12 failed in the same way, and its trace of seed 7 (failing at cycle 92) shows the cause. The reset synchronizer of ``rst_n`` had started at 0, so the core reset net never fell, and the resampler's valid bits on their gated clock kept their random 1 through the reset. A stale pixel in the lookup stage requested a tile at 118 ns, and the fill held the pipeline until 639 ns, when the stale pixels moved on into the output FIFO. With the double pulse all 48 random runs and the 12 all-ones runs pass.

Coverage and mutants
--------------------

From two runs of sign-off's function checks (design, bench, coverage and mutants, all passed) on commit 28f47c3 with the bench changes of this document. The twelve runs took 1.24 and 1.15 s of simulation there, and the bench's figures were those below.

=============================== ===================== =======
item                            result                limit
=============================== ===================== =======
lines                           622 of 622, 100%      90%
branches                        212 of 213, 99.53%    90%
mutants, all                    29 of 30, 96.7%       85%
mutants, control                20 of 20, 100%        70%
=============================== ===================== =======

The branch not reached is the ``else`` at ``rtl/out_buf.sv`` line 46, where the FIFO is full. The FIFO never holds 8 pixels, because the almost-full flag stops the pipeline at 7. One control mutant was proved to change no output and was replaced. The table gives the first run, in which ``read_fy`` of the resampler never reset (below) survived, undecided. In the second run sign-off proved that mutant to change no output and replaced it, which gave 30 of 30 and 20 of 20; whether the proof ends within its time depends on the machine's load.

Survivors
^^^^^^^^^

An earlier run of the same checks, made before the burst check was added, left two survivors.

=================================================== ========================================================================================================
mutant                                              outcome
=================================================== ========================================================================================================
almost-full threshold 7 changed to 6 (output FIFO)  caught by the burst check of the keyer runs, which sees 7 pixels on consecutive edges instead of 8 (``test=keyer +seed=1`` in the sign-off run). The check was first run on a patched copy of the RTL, where both keyer runs failed.
``read_fy`` of the resampler never reset            no test. The register is loaded on every enabled edge from the lookup stage, together with the valid bit that travels beside it, and that valid bit is reset. A pixel reaches the output FIFO only with a valid bit set, and it carries the ``read_fy`` loaded at the same edge as that bit, so no start value of ``read_fy`` can reach a port.
=================================================== ========================================================================================================

Checks seen to fail
-------------------

``make bench-negative`` (``tools/sim.mk``) runs one run in the simulator on a copy of the bench or of one RTL file, each with one change, in the build folder, and requires it to fail with a given message. The bench has no switch for this. Each case failed as required:

====================== =============================================================== =================================================================================
case                   change                                                          run, and the message that the target requires
====================== =============================================================== =================================================================================
``start_to_swap``      ``START_TO_SWAP`` 3                                             hit: swap 2 edges after ``field_start``, not 3 (state check; the port check fails first)
``swap_to_valid``      ``SWAP_TO_VALID`` 54                                            hit: px_valid rose 55 edges after ``field_start``, not 56
``pass_edges``         ``PASS_EDGES`` 4 x ``FOLD_STAGES`` + 2                          hit, length 3: px_valid rose 64 edges after ``field_start``, not 65
``last_pixel_late``    ``LAST_PIXEL_TO_SWAP`` 3, every event one edge later            commit: swap ended 2 edges after the last pixel, not 3 (state check)
``last_pixel_early``   ``LAST_PIXEL_TO_SWAP`` 1, without the state checks              commit, rel 0: ``STATUS`` 0x8 during the next field, expected 0xC
``record_before_swap`` RTL: an event records ``COMMIT`` as before the swap, ports only commit, rel 0: first pixel of the field that must keep b
``first_sample_late``  the rise one edge later, at the second sampling edge            resets: ``START_PENDING`` 1 after a rise at sampling edge 1
``sample_reset_0``     RTL: the ``field_start`` samples reset to 0                     resets: ``START_PENDING`` 1 after a rise at sampling edge 1
``reset_sync_short``   RTL: ``rst_n`` synchronizer of one stage                        resets: the core reset ended on the first edge after ``rst_n`` rose
``control_refused``    RTL: a ``CONTROL`` write while ``COMMIT`` is 1 sets ``REFUSED`` commit: ``STATUS`` 0x3 after a commit write while ``COMMIT`` is 1, expected 0x1
====================== =============================================================== =================================================================================

The model's new tests were run once each on a copy of the model with one change, and failed: ``test_control_write_while_committed`` where a ``CONTROL`` write sets ``REFUSED`` while ``COMMIT`` is 1, and ``test_swap_edges`` where the swap takes place in the cycle in which ``FIELD_ACTIVE`` falls.

Release 1.1
-----------

This section and the next describe releases 1.1 and 1.3 as they stand at their release commits (``4304858`` and ``54b0a23``), where the patches and targets they name are found.

Release 1.1 is verified with the testbench and model of ``eco/field_overrun``, applied as patches to a copy of the 1.0 sources (``make eco-copy``), and sign-off runs that bench on the copy through the release 1.1 configuration. The bench compares ``ID`` with its own constant 0x4B44_5602, where the 1.0 bench took the RTL package's value, and reads ``STATUS`` as five bits. Sign-off allows twelve runs, so the ``OVERRUN`` tests run at the end of the commit run, after a reset of both domains:

- start events with an empty window and with no field active leave ``OVERRUN`` at 0;
- a start event during a held field sets it; writes of 0, 3 and 0xFFFF_FFFB to ``CONTROL`` leave it set, and 0x4 clears it;
- a clear while ``COMMIT`` is 1 is carried out, ``COMMIT`` stays 1 and ``REFUSED`` is not set;
- the swap-edge cases with the first 1 of ``field_start`` on edges t, t + 1 and t + 2 each assert one outcome of ``OVERRUN`` as well;
- nine clearing writes of 0x5 (commit and clear) placed in the cycle before, in the cycle of and in the cycle after a start event with a field active; the register set that the swap copies shows at the pixel port which came first, and ``OVERRUN`` must stay 1 in the first two cases and read 0 in the third. With the state checks the bench also compares the write's edge with the one it predicted;
- ``cfg_rst_n`` alone leaves ``OVERRUN`` at 1, and ``rst_n`` clears it.

The commit run also reads the unlisted addresses one bit away from ``ID`` and ``STATUS`` while neither is 0, and requires 0. A first mutant run on the copy let ``held_addr[9]`` stuck at 0 in the ``STATUS`` decode survive; a copy of the RTL that answers ``STATUS`` at 0x201 now fails with ``one bit away from STATUS: register 201 reads 00000001, expected 00000000``. The commit run fails on the 1.0 RTL at its first check (``after reset: register 000 reads 4b445601, expected 4b445602``), and on a copy whose clear wins over the set at the race in the event's cycle (``register 001 reads 0000000d, expected 0000001d``). The patched model passes its 59 tests, among them one for each race above.

The ECO's own checks (``make eco-checks``) are the equivalence of the ECO's routed netlist with the patched RTL at ``test_mode`` 0 and 1, which must pass, and with the released RTL, which must end with a proved difference (exit 1); the scan shift through every chain of the ECO's netlist, against 1.0's chain report with chain 5 one flop longer; the four-state reset run on the patched RTL; and the view, slice, clock and utilization checks on the ECO's layout. Their figures are in run 14.

Release 1.3
-----------

Release 1.3 is verified with the testbench and model of ``eco/overrun_swap``, applied after the patches of 1.1 to a copy of the 1.0 sources (``make metal-copy``), and sign-off runs that bench on the copy through the release 1.3 configuration. The bench compares ``ID`` with 0x4B44_5603. Its swap-edge cases place the first 1 of ``field_start`` on edges t, t + 1 and t + 2 round the end of a field with a start pending, each alone and each with a clearing write of ``CONTROL`` bit 2 in the cycle of the event, and expect ``OVERRUN`` at 1 in every case; with the state checks the bench also compares the write's edge with the one it predicted. The same cases run with a swap that copies an empty window, where the event on t + 2 must leave ``OVERRUN`` at 0 (design review, row S17). Events with no field active and no start pending still expect 0.

``make metal-bench-released`` runs the 1.3 bench on the 1.2 RTL, with every check reported, and requires exactly the failures listed in ``eco/overrun_swap/released_misses.txt``: the ``ID`` reads and the swap-cycle events, in the commit run and the two reset runs, and nothing else. It fails on a copy of that list one line short. ``make metal-bench-mutants`` runs five mutants of the new set term (the term dropped, ``START_PENDING`` stuck at 1 or inverted, the OR made an AND, the start event dropped), each of which must fail the commit run with a given message (``tests/cases/metal_mutants.txt``). The patched model adds tests of the clearing write against the event on the three edges and of the empty window.

The layout's own checks (``make metal-checks``) are the equivalence of the routed netlist with the 1.3 RTL at ``test_mode`` 0 and 1; the comparison with the 1.2 RTL, which must end with a proved difference at points that ``eco/overrun_swap/changed_points.txt`` lists and fails on a list without ``OVERRUN``; the scan shift through every chain at the lengths of 1.1; the four-state reset run on the 1.3 RTL; the spare check with the used spares of ``eco/overrun_swap/spares_used.txt``, which fails on a copy with a used spare's input back on its tie net and on one with a free spare's input left open; and the view, slice, clock and utilization checks. The equivalence checker stops at the first difference that it proves, so the comparison with the 1.2 RTL names ``OVERRUN`` and ``cfg_rdata[0]`` but not ``read_data[0]``; the ``ID`` difference shows in the bench run on the 1.2 RTL.

Release 2.0
-----------

This section describes 2.0 at its release commit ``abc1d71``, where the files and targets it names are found.

Release 2.0 is verified with the testbench of 1.3, which is now locked: ``tb/`` holds the 1.0 bench with the 1.1 and 1.3 patches folded in (commit ``c9834f6``), and the RTL, model and ``design.json`` carry the 1.3 function. The bench does not change. Its twelve runs pass on the 2.0 RTL with the same figures as on 1.3 (``FIGURE cycles 33310``, 0.4919 pixels per cycle, hits at 1.0), in the simulator and on Verilator, and the model passes its 61 tests.

Sign-off's function checks on the 2.0 RTL (``signoff run --only lock,design,bench,coverage,mutants``, run 21) passed:

=============================== ===================== =======
item                            result                limit
=============================== ===================== =======
lines                           100%                  90%
branches                        100%                  90%
mutants, all                    29 of 30, 96.7%       85%
mutants, control                18 of 20, 90%         70%
=============================== ===================== =======

Three mutants survived, and since the mutant check passes, sign-off refuses a pending row for them (a row under which nothing fails must be removed), so they are listed here as misses of the locked bench:

=========================================================== ========================================================================================================
mutant                                                      outcome
=========================================================== ========================================================================================================
20: ``read_fy`` of the resampler never reset                no port can show it, as in 1.0 (section Survivors)
94: ``lk_fy != 0`` stuck at 1 in the row's read enable      reads a row whose weight is zero. The resampler masks it, so no port shows it; only power does. Caught
                                                            by the read checker below in every run with lookups
103: ``lk_y0_odd`` stuck at 0 in the row's read enable      the mutant is a bit of the synthesized compare, and the bench catches the same change made in the RTL
                                                            for both row parities or for the odd rows; the even-row form only adds reads and passes the bench.
                                                            Caught by the read checker in every run with lookups
=========================================================== ========================================================================================================

The read checker (``make read-check``, ``tests/reads``) stands beside the locked bench. It was written from the read rule of the specification, not from the RTL: it watches the bench's design through hierarchical names, works out each bank's bilinear weight from the lookup stage, keeps its own record of the word on each bank's outputs (set at a read, unknown after any fill beat into that bank), and requires that a bank with a non-zero weight is read unless its outputs hold the word, and that no other read happens. All twelve runs pass; the workload run counts 16,384 lookups, 6,394 reads and 55,174 reads skipped. At 2.0, ``make read-mutants`` ran seven mutants of the read enables against it and caught six, among them the two survivors above, a fill that no longer clears the held word, and the repeated column ignored. The held-word compare cut to 7 bits survived every run, since no run asked a bank for a word that differs from the one on its outputs in bit 7 alone; the directed test of 3.0 catches it (section Release 3.0).

Equivalence:

- the routed netlist is proved equal to the 2.0 RTL with ``test_mode`` at 0 and at 1 (``make -f tools/verify.mk equivalence`` and ``equivalence-test-mode`` on ``6_final.v``);
- the 2.0 netlist against the 1.3 RTL (``make -f tools/verify.mk equivalence-release``) ends with a proved difference, and every point it names is on the list of ``tests/cases/release_points.txt``: the beat register and the SRAMs' fill data and read enables. The checker names at most 16 differing registers, so the list is checked on that subset, and it refuses a list without the beat register (``equivalence-release-fail``);
- with the two changes written into the 1.3 RTL (``tests/cases/release_aligned.patch``), the same netlist is proved equal to it with the registers free, not paired. The checker's claim for this run reads "with registers free (not paired one to one)", with ``scan_en`` and ``test_mode`` held at 0 and the 1.3 side allowed to start in whatever state serves (run 21). Every register output is a free variable on both sides, and the report's 1,357 compare points are the 92 output bits, the 1,232 pins of the four SRAM macros, which are compared at their pins alone, and 33 register inputs. The report names no register pairs, so it does not show that each register behind the 47 new gates matches its free-running original.

The own checks of 1.0 run on the 2.0 layout: the hit latency (6 cycles), the four-state reset run, the scan shift through the eight chains of the routed netlist (490 and 491 flops on ``clk``, 83 on ``cfg_clk``), and the slice, clock, utilization, view, spare and pin checks.

Release 3.0
-----------

This section describes 3.0 at its release commit ``6a69e1f``, where the files and targets it names are found.

Release 3.0 runs the 2.0 function at 6.734 ns, so the bench, the model and the vectors do not change. The bench's period comes from ``design.json``, which sign-off also reads, and ``tb/bench.mk``, the read checker, the four-state reset run and the hit latency run take it from there (row S43); the last two stop at time 0 without it. At 6.734 ns the four-state reset run samples 1,724 ``clk`` and 580 ``cfg_clk`` edges with no unknown output, and the hit latency is 6 cycles. The twelve runs pass on the 3.0 RTL in 33,310 cycles at 0.4919 pixels per cycle, hits at 1.0.

Sign-off's function checks on the 3.0 RTL (run 28) passed:

=============================== ===================== =======
item                            result                limit
=============================== ===================== =======
lines                           100%                  90%
branches                        100%                  90%
mutants, all                    28 of 30              85%
mutants, control                17 of 20              70%
=============================== ===================== =======

Five mutants survive the locked bench. Two are those of 2.0 (``read_fy`` never reset, and ``lk_fy != 0`` stuck at 1 in the row's read enable), and one is 2.0's ``lk_y0_odd`` stuck at 0 in the even row's read enable. Two are new and come from the read enables formed apart from the global enable: ``bank_miss[1]`` stuck at 1 in the held word's enable, so the held word never loads and every lookup reads, and ``lk_valid`` stuck at 1 in a bank's read term, so banks are read outside a lookup. All four read-enable mutants only add reads, which no port shows, and the read checker catches each of them (``tests/cases/read_mutants.txt``). Sign-off refuses a pending row under its passing mutant check, so they are listed here.

The read checker (``make read-check``) now also runs a directed test of its own, ``tests/cases/reads_top_bit.sv``: the design alone with the checker inside, two fields that read, in one bank and with no fill between, words that differ only in address bit 7 and then only in bit 5. It checks two tile requests per field, every pixel against the bilinear of the model's source, and at least 40 lookups each where the held word is one bit off. ``make read-mutants`` runs eleven mutants and catches all of them, among them the 7-bit held-word compare that survived every run of 2.0, a held-word compare blind to bit 5, and the two new survivors above.

The output FIFO's almost-full flag is chosen among three compares of the registered occupancy, and an assertion beside it requires the choice to equal the compare of the sum. The locked bench's port checks do not see a one-entry error in those compares, so ``make bench-mutants`` runs three such mutants (``tests/cases/bench_mutants.txt``) on the simulator with assertions, and each must fail on the assertion (design review, row S40). ``make xweight`` (``tests/cases/x_weight_top.sv``) runs, for each bank, a field right after power-up in which only that bank is read, in four states, and requires exact pixels against a bilinear reference in the test, no unknown output, nine pixels, one tile request, and unknown words on the other three banks at every pixel (row S44). It needs a field per bank: with bank 0 alone the even column has weight 16, so a sum that no longer chooses weight 0 last passes it, while the fields of banks 1 and 3 fail on that copy. ``make xweight-negative`` runs it on four such copies, each of which fails.

Equivalence:

- the routed netlist is proved equal to the 3.0 RTL with ``test_mode`` at 0 and at 1 (``make -f tools/verify.mk equivalence`` and ``equivalence-test-mode`` on ``6_final.v``);
- the 3.0 netlist is proved equal to the 2.0 RTL of commit ``abc1d71`` (``make -f tools/verify.mk equivalence-release``, exit 0). The checker's claim for the run reads "with registers free (not paired one to one)", with ``scan_en`` and ``test_mode`` held at 0 and the 2.0 side allowed to start in whatever state serves, at 1,498 compare points: the 92 output bits, the 1,232 pins of the four SRAMs and the register inputs it compares. So it shows the outputs and the SRAM pins equal, and names no register pair. The design review of 3.0 simulated both RTLs side by side through the twelve runs, in two and in four states, and no register differed in a known bit; that simulation is not part of the repository;
- against a copy of the 2.0 RTL whose almost-full flag loads one entry early (``tests/cases/release_broken.patch``), the same netlist ends in a proved difference at the flag and at the pixel outputs alone (``equivalence-release-fail``).

The own checks run on the 3.0 layout: the hit latency (6 cycles), the four-state reset run, the scan shift through the eight chains of the routed netlist, and the slice, clock, utilization, view, spare and pin checks, the pin check now with positions against the 2.0 LEF.

Release 4.0
-----------

This section describes 4.0 at its release commit ``1611c1b``, where the files and targets it names are found, among them the equivalence with the 3.0 RTL outside the wrappers. ``make release-4.1`` rebuilds 4.0 from commit ``5f9f038`` of 4.1, whose ``make signoff`` runs these checks before those of 4.1.

Release 4.0 keeps the 3.0 function cycle for cycle and changes only the SRAM wrapper (specification, section Memory), so the locked testbench, the model and the vectors do not change. ``design.json`` names the single-port macro, so the bench that sign-off builds simulates the kit's model of it. The twelve runs pass on the 4.0 RTL in 33,310 cycles, as on 3.0.

Sign-off's function checks on the 4.0 RTL (run 31):

================ =========================== =====
item             result                      limit
================ =========================== =====
lines            100% (665 of 665)    90%
branches         100% (223 of 223) 90%
mutants, all     28 of 30 (93.3%)       85%
mutants, control 17 of 20 (85%)   70%
================ =========================== =====

The mutants that survive the locked bench in run 31 are the five of 3.0: ``read_fy`` never reset (number 21), which no port shows, and four mutants of the read enables (numbers 20, 94, 103 and 107: the held word's enable blind to a miss in bank 1, ``lk_fy != 0`` stuck at 1, ``lk_y0_odd`` stuck at 0 in the row choice, and ``lk_valid`` stuck at 1 in ``read_wanted``), which only add reads and which the read checker's own mutants catch (``make read-mutants``).

Directed run round the wrapper
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make wrapper-check`` runs ``tests/cases/single_port_top.sv``, the design alone driven at its ports, in four cases. Every pixel is compared exactly with the bilinear of a hashed source image, the wrapper's assertion that its write and read enables never meet is live, and each case checks that the orders it was written for took place. The same run also goes under the read checker.

=============== ========================================================================================================= ===========================================================================================
case            what the run makes                                                                                        counted in the run
=============== ========================================================================================================= ===========================================================================================
``hit_miss``    a miss in the cycle after a hit that read one bank alone, for each bank                                   38, 37, 37 and 37 times for banks 0 to 3
``almost_full`` the last beat of a fill written while the output FIFO is almost full, with ``px_ready`` released round it 14 last beats: in 4 the repeated lookup read in the next cycle, in 10 the full FIFO held it
``swap``        a start event during a fill from the ports, and the tag clear of a swap forced during fills               1 start event, 4 forced clears of ``u_cache_ctrl`` ``tag_clear``
``resets``      ``rst_n`` and ``cfg_rst_n`` asserted during fills                                                         ``rst_n`` during 5 fills, ``cfg_rst_n`` during 2
=============== ========================================================================================================= ===========================================================================================

A swap cannot meet a fill from the ports. A swap needs ``FIELD_ACTIVE`` at 0, which falls only after the field's last pixel has left, and that pixel's lookup waits for every fill it needs. A start event during a fill, which the ports can make, therefore waits for the field to end. The ``swap`` case reaches the swap's effect on a fill only by forcing ``u_cache_ctrl`` ``tag_clear`` during fills, and checks that the cleared fill's tile is asked for again. It shows what the design does in a state that no port can make, and sign-off's runs, which cannot force, never make it.

``make wrapper-mutants`` runs the mutants of ``tests/cases/wrapper_mutants.txt`` in the simulator with assertions, 27 in 4.0 and 31 from 5.0. Each must fail its case with the message given there, and in 4.0 all 27 did:

================= ====== ===================================================== ===========================================================================================================================================================================================================================================================
group             number caught by                                             mutants
================= ====== ===================================================== ===========================================================================================================================================================================================================================================================
the wrapper       12     wrong or unknown pixels, in each of the four cases    ``A_REN`` tied to 1, so that fills write through; the address select inverted; ``A_MEN`` without its write branch
round the wrapper 2      the wrapper's assertion, and the run's own copy of it the tag set one beat early, so that the repeated lookup reads while the last beat is written
round the wrapper 4      the run's checks of tile requests and of the ports    a swap that keeps the tags, a tag clear that keeps its fill, a request kept through ``rst_n``, the cache controller reset by ``cfg_rst_n``
the run itself    9      the run's checks that its orders took place           copies of the run that miss the order a case must make: no lone miss, no lone read, ``px_ready`` never low, no release or only a release at the last beat, and the start event, a tag clear, ``rst_n`` or ``cfg_rst_n`` after the fill instead of during it
================= ====== ===================================================== ===========================================================================================================================================================================================================================================================

On the locked bench the ``A_REN`` mutant fails ten of the twelve runs and passes ``test=hit`` and ``test=cdc``. The address-select and write-branch mutants fail it too. The bench therefore catches all three wrapper mutants, but its hit and cdc runs alone would not see a wrapper that writes through on fills.

In 4.0 a copy with ``A_DLY`` tied to 0 passed every simulation, because the kit's model ignores ``A_DLY``, so it was not in the mutant list. From 5.0 the harness checks every macro pin against the pin table and that copy fails (section Release 5.0).

The read checker (``make read-check``) now reads the single-port pins: a read is an edge with ``A_MEN`` and ``A_REN`` at 1 and ``A_WEN`` at 0. Its rule is unchanged, and it passes the twelve runs and its directed test on the 4.0 RTL.

Equivalence
^^^^^^^^^^^

- The routed netlist is compared with the 4.0 RTL with ``test_mode`` at 0 and at 1 (``make -f tools/verify.mk equivalence`` and ``equivalence-test-mode`` on ``6_final.v``), with each macro a black box compared at its pins. The wrapper's OR gate, address select, inverter and ties are on the compared side, so the run proves that the layout built the wrapper as written. It says nothing about what the macro does with those pins. Run 31 gave EQUIVALENT (exit 0) at both values of ``test_mode``, with the registers free and the four macros compared at their pins.
- The 4.0 RTL is compared with the 3.0 RTL of ``6a69e1f`` outside the wrappers (``make -f tools/verify.mk equivalence-release``). On both sides the four wrappers of ``tile_ram`` are replaced by one black box with the wrapper's ports (``tests/cases/sram_bank_box.sv``), and the 4.0 side is synthesized with the box. The run ends EQUIVALENT (exit 0) with the registers free, not paired one to one, and the four boxes compared at their pins. It proves only that nothing outside the wrapper changed: the outputs and every input of the boxes are equal. The wrappers themselves are left out on both sides, so a wrapper that wrote through on fills would pass it too (design review, row S50).
- Against a copy of the 3.0 RTL whose almost-full flag loads one entry early, after a push from an occupancy of 5 (``tests/cases/release_broken.patch``), the same run must end in a proved difference at ``u_out_buf.almost_full`` and the ``px_*`` outputs alone (``equivalence-release-fail``).

The wrapper's behaviour therefore rests on simulation: the locked bench, the directed run with the wrapper's assertion live, and the wrapper's mutants. The behaviour of the macro itself, that a write with ``A_REN`` at 0 leaves ``A_DOUT`` holding the last word read, rests on the kit's model.

The own checks of 3.0 run on the 4.0 layout, with the wrapper's directed run and mutants added, the pin check against the 3.0 LEF without positions, and the feed-point check, which fails when the committed feed points differ from those of the layout. The flow's stall check (``make stall-check``) queries the routed netlist and finds no delay cell on the stall path, whose 1,336 nets the ECO held.

Release 4.1
-----------

This section describes 4.1 at its release commit ``5f9f038``, where the patch, the copy and the ``gate-*`` targets it names are found. They no longer exist on this checkout, whose RTL carries the change (section Release 5.0). ``make release-4.1`` checks the commit out in a git worktree under ``build/release_4_1`` and runs its ``make signoff``, which rebuilds 4.0 and then 4.1 and runs the checks below. The figures of 4.1 are those of run 33.

Release 4.1 takes the test enable of every clock gate from ``scan_en`` instead of ``test_mode`` (specification, section Clock gating and power) and keeps the 4.0 function cycle for cycle with both test pins at 0. There make applies ``eco/gate_test_enable/rtl.patch`` to a copy of the 4.0 sources in ``build/eco/gate_test_enable/src``, and the checks below run on that copy, on its synthesized netlist and on the routed 4.1 netlist. ``make gate-checks`` runs the own checks, and ``make signoff`` runs them after those of 4.0 and before the sign-off of the 4.1 configuration.

Scan capture simulation
^^^^^^^^^^^^^^^^^^^^^^^

``make capture-sim`` (``tests/capture``) runs one capture cycle at a time on a routed netlist. A load is shifted into all eight chains, one clock (``clk`` or ``cfg_clk``) is pulsed once with ``test_mode`` at 1 and ``scan_en`` at 0 in the tester's sequence (integration notes, section Test), and the captured state is shifted out while the next load goes in. Every unloaded bit is compared with the next state that a reference computes from the same register values and the same held inputs. The test's own notes (*Scan capture*) give the sequence, the reference and the choice of loads in full.

The reference is the synthesized 4.1 netlist, without scan and with its gates as ``sg13g2_slgcp_1`` cells, evaluated in three values from the functions of the kit's Liberty file. It is not the RTL, because random loads put the block into states that function never reaches, and the RTL's assertions stop on them. What the RTL does beyond that netlist is therefore left to the equivalence runs below. The reference takes the SRAM outputs (``A_DOUT``) and ``scan_in`` as unknown, since no scan load sets them, and it does not resolve an unknown that reconverges, which can only mask more bits than needed. The cells run without delays.

There are 403 loads, all drawn from seed 1: 338 captured on ``clk``, 64 on ``cfg_clk``, and one shifted in and out without a capture pulse. 256 are random, 46 are chosen from a pool of 4,096 random loads, and 100 are searched. For each gate and each value of its enable the loads must include at least one, and should include four, in which the gate is at that value and a register behind it holds a value other than its known D, so that a gate stuck at the other value changes a compared bit. Every gate had at least four loads at each value, except the two SRAM capture gates at 1. A bit is masked only where the reference's value is unknown. These are the 11,640 bits of the SRAM capture registers ``u_tile_ram.capture_bank0`` to ``capture_bank3`` in the loads where their gate is open, so the two gates in front of them (``u_tile_ram.u_cg_even_rows`` and ``u_cg_odd_rows``) are checked by their enable-0 loads alone.

The runs that the test's notes record (section Results) used the routed 4.1 netlist (sha256 ed564601), the routed 4.0 netlist (ed348b12), the synthesized 4.1 netlist (245a91ef) and the synthesized 4.0 netlist (950eae5a), each with the same 403 loads. Run 33 gave the same figures for ``capture-sim`` and ``capture-sim-fail``, and ``capture-sim-stuck`` failed there as required.

================================ ======================= ============ ========== ========== ========== ==================
target                           netlist                 reference    compared   masked     wrong      result
================================ ======================= ============ ========== ========== ========== ==================
``capture-sim``                  routed 4.1              synth. 4.1   1,405,308  11,640     0          PASS
``capture-sim``                  routed 4.0              synth. 4.0   1,376,388  40,560     0          PASS
``capture-sim-fail``             routed 4.0              synth. 4.1   1,405,308  11,640     430,032    failed as required
``capture-sim-rewired``          4.0, ``SCE`` joined     synth. 4.1   1,405,308  11,640     0          PASS
``capture-sim-stuck``            4.1, ``GATE`` low       synth. 4.1   1,405,308  11,640     105,286    failed as required
================================ ======================= ============ ========== ========== ========== ==================

In ``capture-sim-fail`` every wrong bit lies behind a gate that is closed in its load, and each of the 58 gates fails behind it in its enable-0 load. 14,638 of the wrong bits are among the 28,920 behind the closed SRAM capture gates, whose D is an SRAM output, so those two gates fail on 4.0 only where the SRAM model's word differs from the held bit. In ``capture-sim-stuck``, a copy of the routed 4.1 netlist with every ``GATE`` tied low, every wrong bit lies behind a gate that is open in the reference, and 56 of 56 gates fail in their enable-1 load, the two SRAM capture gates excepted. ``capture-sim-rewired``, the routed 4.0 netlist with every ``SCE`` joined to ``scan_en``, passes. The 4.0 reference masks more, because in 4.0 the SRAM capture registers load whenever ``clk`` is pulsed.

A pass shows that the routed netlist, in one capture of either clock, loads every register with the next state of the synthesized netlist for each of the loads, bit for bit, apart from the masked bits. Through the registers behind each gate it shows the gate's enable, and the logic that forms it, at both values, except the two SRAM capture gates at 1. The two failing targets show that gates left open in capture (4.0) and gates held closed (the stuck copy) are both told apart from the 4.1 behaviour. The simulation does not show the RTL's own behaviour, functional sequences, timing, the SRAMs, the primary outputs, the resets asserted, or a single gate's enable stuck alone.

Equivalence
^^^^^^^^^^^

The equivalence runs of 4.1 in run 33:

============================= ============================ ============================== ============================================
target                        compared                     pins held                      result
============================= ============================ ============================== ============================================
``gate-equivalence``          routed 4.1 netlist, 4.1 RTL  ``test_mode`` 0, ``scan_en`` 0 EQUIVALENT (exit 0)
``gate-equivalence``          routed 4.1 netlist, 4.1 RTL  ``test_mode`` 1, ``scan_en`` 0 EQUIVALENT (exit 0)
``gate-equivalence-released`` 4.1 RTL synthesized, 4.0 RTL ``test_mode`` 0, ``scan_en`` 0 EQUIVALENT (exit 0)
``gate-equivalence-capture``  4.1 RTL synthesized, 4.0 RTL ``test_mode`` 1, ``scan_en`` 0 NOT-EQUIVALENT (exit 1), a proved difference
============================= ============================ ============================== ============================================

- The first run proves that the routed 4.1 layout, with the metal change, implements the 4.1 RTL in function.
- The second compares the same two at ``test_mode`` 1 and ``scan_en`` 0, where every gate follows its enable and the reset synchronizers are bypassed, so that a pass proves capture of the routed netlist equal to that of the 4.1 RTL.
- The third proves that the 4.1 RTL keeps the 4.0 function.
- The fourth ends in a proved difference, as it must. The checker names 16 points, all of them latches of clock gates of ``u_cfg_regs`` (``u_cfg_regs.u_cg_program.u_cell:input`` and 15 more), and one output, ``u_tile_ram.u_bank0.u_macro.A_DIN[31]``, an SRAM input. ``eco/gate_test_enable/gated_points.py`` (now ``tests/capture/gated_points.py``) lists from the synthesized netlist the 58 gate latches and the 3,264 registers behind them, and the target fails unless every named point is on that list. A list without the gate latches must fail, and does. The checker names at most 16 differing registers, so the expected set is checked only at the points it names. The run shows that the differences it names are expected ones, and it does not show that every gate differs or that nothing else does. The registers behind all 58 gates are simulated by the capture simulation, against the synthesized netlist and with the exceptions given there, but not proved.

Other checks
^^^^^^^^^^^^

Fault simulation. ``make -f tests/fault/fault.mk fault-sim`` grades random scan patterns, each one load, one capture of one clock and one unload, against single stuck-at faults on the routed 4.0 and 4.1 netlists (run 33), with the clock gate modelled from the state table of the kit's Liberty file. It is test work on the design for test and not part of sign-off. With 16,384 random patterns from seed 1 over one list of 236,584 uncollapsed faults, 4.0 covers 86.23% and 4.1 85.54%. Of the 116 faults on the gates' ``GATE`` pins none is detected in 4.0 and 97 are in 4.1, and the class of undetected faults in the gates' enables falls from 384 to 88. The total falls because in 4.1 the data inputs of a gated register are seen only in patterns that open its gate, and random loads seldom open the register-write decodes of ``u_cfg_regs`` (13 of its 22 gates were never open): 2,055 faults detected in 4.0 are missed in 4.1. Patterns that set the enables, as an ATPG tool makes them, would see those faults, and this simulation makes none. ``make -f tests/fault/fault.mk fault-sim-check`` requires a known detectable fault of a small netlist of kit cells to be found and two redundant ones not, and four bad inputs to fail. Method, classes and what the simulation leaves out are in its notes (Stuck-at fault simulation, section Results).

Scan shift. In run 33 ``make gate-scan-sim`` traced every chain of the routed 4.1 netlist against the 4.0 chain report, since 4.1 keeps the 4.0 chains, and shifted patterns through every chain. Every chain passed: 8 chains at the 4.0 lengths, 747 shift cycles, every bit arrived intact.

Four-state reset run. ``make gate-xcheck`` ran the four-state reset run on the 4.1 RTL copy in run 33. It passed, with 1,724 ``clk`` and 580 ``cfg_clk`` samples and no unknown output.

Bench, coverage and mutants. The sign-off of the 4.1 configuration (run 33) runs the locked bench, coverage and mutants on the 4.1 copy, with the limits of 4.0, and CI at that commit ran the same function checks of the copy beside those of 4.0 (``make function-ci``). Their results are those of run 33, and this document gives no figure of them.

Release 5.0
-----------

Release 5.0 is the 4.1 block laid out again in a 2:1 die for a second chip's slot. The change of 4.1, under which the units that hold clock gates take ``scan_en`` for the gates' test enable while ``reset_sync`` keeps ``test_mode`` as its bypass select, is in ``rtl/``. The RTL of 5.0 also takes the words of each read on the edge after the read, into a held register per pixel bit when the pipeline stands, through a kit select per bit (specification, section Memory), and turns every assertion off while ``test_mode`` or ``scan_en`` is 1. The locked testbench, the model and the vectors are those of 4.1, and the twelve runs give the same figures, cycle for cycle, on the kit's SRAM model, which keeps the word read across a write. The checks below ran on the 5.0 layout built from the committed files, in run 39. Apart from ``fault-sim-check``, which CI runs, and ``path-classes``, ``make signoff`` runs them all, as the own checks (``own-checks``), the view check and the equivalence targets, before the sign-off run. The whole sign-off with ``--record`` gave SIGNOFF PASS (30 checks), with 0 DRC markers of 862 rules and LVS clean.

Function
^^^^^^^^

Sign-off's bench, coverage and mutant checks run the twelve runs of the locked testbench on the 5.0 RTL. Lines are covered to 100% and branches to 98.3%: the branches left out are the assertions' guards for the test modes, which the bench never enters. 28 of 30 mutants and 16 of 20 in control logic are caught. The survivors are those of 4.1 and one new one, ``u_tile_ram.moved`` stuck at 1, which takes every word from ``A_DOUT`` as 4.1 did and which the kit's model cannot show; ``make plain-write-mutants`` catches it. CI runs the same checks (``make signoff-ci``).

The pixels must not depend on what ``A_DOUT`` shows after a plain write. ``tests/cases/sram_plain_write.v`` is a model of the macro that follows the datasheet's operation table in every case the datasheet defines and shows the written word after a plain write, where the datasheet gives no value. ``make bench-plain-write`` runs six of the bench's runs and five cases of the wrapper's harness on it, among them ``plain_write``, the 16 x 4 window of ``tests/cases/plainwrite.hex`` whose pixel 4 is read in the cycle before pixel 5 misses. The case also checks that this miss takes place. ``make shift-entry`` runs the harness's ``shift_entry`` case, which stops both clocks low during a fill (at beat 0, 15 or 31, at a seed's beat, or with the request not yet taken), raises ``test_mode`` and ``scan_en``, and shifts 2,400 edges at 40 ns with random ``scan_in`` and a capture every 200 to 400 edges. Both were run on the RTL before the change (commit ``2514eff``'s, proved equal to the 4.1 sources) and fail there.

========================= ======================================================= =====================================================
target                    5.0 RTL (run 39)                                         RTL of ``2514eff``
========================= ======================================================= =====================================================
``bench-plain-write``     11 of 11 runs pass                                      10 of 11 fail: the workload at pixel 6, ``fillready``
                                                                                  at pixel 3, ``plain_write`` at pixel 4 (0d680580,
                                                                                  expected 220c4ad4); ``hit`` passes
``plain-write-mutants``   all 3 fail with their message                           no run
``shift-entry``           5 of 5 pass, 2,400 edges and 8 or 9 captures each       5 of 5 stop on the cache controller's assertion, at
                                                                                  the second shift edge in the runs traced
========================= ======================================================= =====================================================

A passing ``shift_entry`` shows only that no assertion fires, since every assertion is off while ``test_mode`` or ``scan_en`` is 1; no function is owed in shift. On the earlier RTL the assertions fire only where the lookup behind the missing one hits a tile whose key the first shift edge loads into every tag, so the case uses a field whose fills 5, 6, 9 and 10 have that property, and other fills of it pass on that RTL.

The own simulation checks passed on the 5.0 RTL in run 39:

====================== ======================================================================================
target                 result
====================== ======================================================================================
``latency``            hit latency 6 cycles, limit 7
``xcheck``             1,724 ``clk`` and 580 ``cfg_clk`` samples, none unknown
``xweight``            pass in each of the four banks
``read-check``         pass, the twelve runs and both directed runs
``bench-mutants``      all three mutants fail on the output FIFO's assertion, now at line 97
``wrapper-check``      pass, all four cases; every macro pin agrees with the specification's pin table at every
                       edge (5,253 edges in ``hit_miss``), and every bank is written and read
``wrapper-mutants``    all 31 mutants fail their case with the message given
====================== ======================================================================================

With the read copy a fill that writes through to ``A_DOUT`` changes no pixel, so the four mutants that tie ``A_REN`` to 1 passed every case of the harness. The harness now compares every macro pin with the pin table at every rising edge, and those mutants fail on it, as do three new ones that no earlier run saw (``A_DLY`` low, ``A_BM`` bit 31 low, ``A_BIST_WEN`` high), since the kit's model ignores those pins. The wrapper's assertion moved to line 43.

Equivalence
^^^^^^^^^^^

=============================== =============================================== ============================== ===========================================
target                          compared                                        pins held                      result
=============================== =============================================== ============================== ===========================================
``equivalence``                 routed 5.0 netlist, 5.0 RTL                     ``test_mode`` 0, ``scan_en`` 0 equal (exit 0)
``equivalence-test-mode``       routed 5.0 netlist, 5.0 RTL                     ``test_mode`` 1, ``scan_en`` 0 equal (exit 0)
=============================== =============================================== ============================== ===========================================

``make signoff`` runs both on the routed netlist, and CI runs them on the placed one. The 5.0 RTL is no longer compared with the 4.1 sources, since it differs from them in the tile memory. The twelve bench runs give the same figures on both, which ties them only as far as those runs reach.

Scan
^^^^

The scan shift (``make scan-sim-routed``) traced the eight chains of the routed 5.0 netlist against the layout's own chain report and shifted patterns through them in 764 shift cycles, and every bit arrived intact. The chains hold 507, 508, 508, 507, 508, 508, 508 and 83 flops, chain 7 on ``cfg_clk``.

The capture simulation (``make capture-sim``, test notes *Scan capture*) ran 403 loads on the routed 5.0 netlist against the synthesized 5.0 netlist. Its failing cases are copies of the same netlist.

======================== =========================================== ========== ====================================================
target                   netlist                                     wrong      result
======================== =========================================== ========== ====================================================
``capture-sim``          routed 5.0                                  0          PASS, 1,447,711 bits compared, 18,000 masked
``capture-sim-fail``     routed 5.0, every ``SCE`` on ``test_mode``  438,168    failed as required, every wrong bit behind a gate
                         as in 4.0                                              closed in its load
``capture-sim-stuck``    routed 5.0, every ``GATE`` tied low         114,584    failed as required, every wrong bit behind a gate
                                                                                open in the reference
======================== =========================================== ========== ====================================================

In ``capture-sim-stuck`` 58 of 58 gates fail in their enable-1 load. The capture registers now take a select between ``A_DOUT`` and the held copy, so their gates load known values and fail like the others. The two gates of the held registers, whose registers take nothing but ``A_DOUT``, have no enable-1 load that can fail, as the two capture gates had up to 4.1.

The fault simulation (``make fault-sim``, test notes *Stuck-at fault simulation*) grades 16,384 random patterns from seed 1 on the routed 5.0 netlist. It detects 84.93% of 241,594 faults, against 85.54% of 236,584 faults for 4.1 (run 33). The two layouts give different fault lists, so only the coverage stands side by side. ``FAULT_RELEASES`` picks the releases, 5.0 alone by default. 4.1 is read from the worktree of ``make release-4.1``, and it was not run again here. ``make fault-sim-check`` passes its small cases.

The fault simulator accepts a chain whose last flop also drives a functional output. Chain 7 ends on ``u_cfg_port.cfg_rdata[31]``, which also drives the ``cfg_rdata[31]`` port through repeaters, and the simulator requires the chain's ``scan_out`` port to be among the ends that it reaches.

``make sce-paths`` times ``scan_en`` against its 30 ns bound at the ``SCE`` pins of the 60 clock gates and every scan select of the routed layout, on the hand-off parasitics of both corners. The latest ``SCE`` arrival is 5.192 ns (``u_cache_ctrl.u_cg_beat``), with a worst slack of 25.463 ns. Over every endpoint the worst setup slack is 25.963 ns, at a scan select, and the worst hold at the fast corner is +0.354 ns. For 4.1 (run 33) the latest ``SCE`` arrival was 5.984 ns and the worst hold +0.216 ns. ``make sce-paths-fail`` sets the bound to 1 ns and fails, as required.

Layout
^^^^^^

The utilization check (``make utilization-check``) holds the outline target of the release that ``OUTLINE_RELEASE`` in ``flow/config.mk`` names. For 4.1 that is the specification's 3:2 core, and for 5.0 the second chip's 2:1 slot, which fixes the die. The check fails if the width of the die (5.0) or of the core (4.1) differs from the aspect times its height by more than one row plus one site (4.26 um), if the floorplan's utilization is off 53% by more than 0.5 points, or if placement lies outside the range from the floorplan's utilization to 58%. Release 5.0 does not have the specification's 3:2 outline, by design, and 4.1 keeps it.

============================ ===================================================================================================
target                       result (run 39)
============================ ===================================================================================================
``utilization-check``        die 1,610.04 x 805.14 um, ratio 1.9997, 52.94% at the floorplan, 56.84% placed
``utilization-check-fail``   the die of a 2:1 core (1,602.36 x 808.92 um) fails at 1.9809:1, 15.48 um off, and ``DIE_ASPECT``
                             1.2 fails against the release's target
``pin-check``                PASS against the 4.1 LEF in ``views/release_4_1``, 0 differences in names, sides, layers and order
                             (84 pins north, 34 east, 20 south, 82 west and 2 supply)
``pin-check-fail``           every bad copy fails with its status and kind of line
``slice-check``              732 of 732 slice registers and cells on their sites, largest sideways shift 0.0 um
``spare-check``              132 clusters, 922 spares and 264 tie cells, every logic cell within 149.0 um of a spare of every
                             kit cell (reach 165 um)
``spare-check-fail``         every bad copy fails
``feed-points-check``        the committed points equal the layout's, 840 on ``VDD`` and 882 on ``VSS``, 1,722 in all (4.0
                             and 4.1: 1,704)
``clock-check``              ``clk`` insertion 1.824 to 2.245 ns, skew 0.421 ns (limits 2.7 and 0.6 ns), ``cfg_clk`` 0.674 to
                             0.753 ns, skew 0.079 ns, ``A_CLK`` to its capture registers at most 0.104 ns apart (bank 0, limit
                             0.2 ns)
``stall-check``              1,341 stall nets, no delay cell
``sram-paths``               every path met (table below)
``view-check``               PASS, slow and fast Liberty views and the LEF
============================ ===================================================================================================

The clock check runs at the slow corner on the hand-off parasitics, derated. The widest gaps between ``A_CLK`` and its 30 capture registers are 0.104, 0.103, 0.100 and 0.103 ns for banks 0 to 3 (4.0: 0.109 ns, and insertion 1.640 to 1.995 ns with skew 0.355 ns).

``make sram-paths`` times the SRAM paths of the routed layout on the hand-off parasitics:

================================================= ============ ============
path                                              setup        hold
================================================= ============ ============
read, ``A_CLK`` through the select to the capture +0.487 ns
registers
stall to ``A_MEN``                                +1.062 ns    +0.217 ns
``A_REN``                                         +3.882 ns    +0.367 ns
``A_WEN``                                         +3.488 ns    +0.297 ns
``A_ADDR``                                        +3.342 ns    +0.172 ns
fill data, north pins to ``A_DIN``                +4.650 ns    +0.174 ns
================================================= ============ ============

The read passes one select more than in the first 5.0 layout (+0.715 ns there). The stall path to ``A_MEN`` keeps its hold without a delay cell on its 1,341 nets.

The feed points were made over the 5.0 die at the first chip's TopMetal2 strap plan (pitch 37.8 um, width 5.0 um, first ``VDD`` strap at y = 39.69 um, first ``VSS`` strap at 20.79 um). Sign-off's static drop fed there is 0.050% on ``VDD`` and 0.060% on ``VSS``, against the block's share of 0.10% per rail (4.1: 0.040% and 0.037%, run 33). The second chip's TopMetal2 plan and the block's share of the drop are assumed, not given, and the second chip must confirm them.

Not run
^^^^^^^

- The checks that belong to 4.0 and 4.1 alone, the ``gate-*`` targets and 4.0's equivalence with the 3.0 RTL, no longer exist on this checkout. ``make release-4.1`` runs them in its worktree, and the 4.1 figures in this document are those of run 33.
- ``make fault-sim`` with ``FAULT_RELEASES`` naming 4.1 was not run for this document.
- ``make path-classes`` was not run on the run 39 layout.
- The following targets are not part of ``make signoff``, and no run of them on 5.0 is given here: ``bench`` and ``bench-verilator`` (the bench with its state checks), ``bench-negative``, ``xcheck-negative``, ``xweight-negative``, ``read-mutants``, ``equivalence-fail``, ``equivalence-test-mode-fail``, ``scan-sim-fail``, ``view-check-fail``, ``checks-fail`` with ``routed-checks-fail``, and ``grid-check``.
- 4.1's layer and mask comparisons have no counterpart, since every mask of 5.0 is new.

Not checked
-----------

Sign-off holds no pending row. What the checks leave open is listed below. The outcome of ``field_start`` rising at the first sampling edge after ``rst_n``, and the swap's edge itself, are checked only on the design's registers, in ``make bench`` and ``make bench-verilator``; sign-off's runs of the bench check what the ports show. A copy of the RTL whose ``field_start`` samples reset to 0, so that a rise at the first sampling edge and a level held through ``rst_n`` are events, passes every check of the reset run but the state check, as it must: no port shows it.

Known weaknesses:

- release 1.3: a clearing write placed one cycle before a start event also leaves ``OVERRUN`` at 1, so ``STATUS`` alone cannot tell that the bench placed its write a cycle early. Only the state checks, which compare the write's edge with the predicted one, catch that, and sign-off's build of the bench leaves them out.
- ``make bench-negative``'s ``last_pixel_early`` case provokes the failure it was written for, ``START_PENDING`` missing from ``STATUS`` at the start event of the second field, but since the 1.3 bench reads ``STATUS`` with ``OVERRUN`` the same check prints ``reads 00000018, expected 0000001c`` rather than the four-bit ``reads 00000008, expected 0000000c`` of 1.0. The case now expects the five-bit message, and all ten cases fail as required. Its first error in the log is another effect of the same broken constant, the empty-window race at the first event.

- the unknown-output test does not catch an unknown ``px_ready``. The output register loads under an ``if``, which keeps its old value in four-state simulation on an unknown condition, so ``px_valid`` stays known and the run fails only on its pixel count.
- RTL simulation cannot show the mixed-bit case of a ``cfg_rst_n`` during a write, in which some held bits load and others do not. The cdc run sees each write performed whole or not at all.
- equivalence checking holds ``scan_en`` at 0, so the shift paths are compared only by the scan shift test, and capture cycles are simulated only by the capture simulation (from release 4.1), on the gate-level netlists. Glitches on clocks and resets and the crossings between the two clocks are not judged by the equivalence checker.
- the hit latency test reads four signals inside the design (the last fold stage's valid bit, the pipeline enable, the port register's load and the FIFO's empty flag), so it depends on their names.
- releases 4.0 and 4.1: the pixels rest on ``A_DOUT`` keeping the last word read across a plain write, which the kit's model does and the datasheet does not give, and ``make bench-plain-write`` fails on their RTL. The pixels of 5.0 do not rest on it.
- releases 4.0 and 4.1: ``A_DLY`` tied to 0 is seen by no simulation, since the model ignores the pin. From 5.0 the wrapper run's pin check sees it.
- release 4.0: a swap during a fill cannot be made from the ports, and the directed run reaches it only by forcing the tag clear.
- release 4.0: the equivalence with the 3.0 RTL leaves the wrappers out, so it shows nothing about them.
- release 4.0: sign-off's own comparison of the RTL with the synthesized netlist rests 651 of its 11,248 compare points on 20,000 random cycles rather than a proof (653 of 11,864 in 3.0, run 30). The own equivalence runs of the routed netlist against the RTL are whole proofs.
- release 4.0: ``make power-activity`` stops on registers that the RTL declares in a module and writes from generate blocks (the output stage's entries, the configuration registers' mirror words), which it looks for in the blocks' scopes of the dump, so the registers' activity is given for neither 3.0 nor 4.0.
- release 4.0: sign-off's power prices each SRAM enable's duty apart, so the SRAM line of 4.0 is 0.049 mW above that of 3.0 although their enables spend the same energy (design review, row S53).
- release 4.1: the enable at 1 of ``u_tile_ram.u_cg_even_rows`` and ``u_cg_odd_rows``, and a fault that keeps either gate closed, cannot be seen by a one-clock capture, since the registers behind them take the SRAM outputs. Their enable-0 failure on 4.0 shows only where the SRAM model's word differs from the held bit.
- release 4.1: the beat gate's enable is the ``fs_data_valid`` input. The capture simulation drives every input, but on the chip the gate is tested only where the patterns control that pin in capture.
- release 4.1: the proved difference between the 4.1 and 4.0 RTL at ``test_mode`` 1 is checked against the expected set only at the 16 points and the one output that the checker names.
- release 4.1: the capture simulation runs without delays and never pulses both clocks, so the settling of ``scan_en`` at the ``SCE`` pins rests on the bound that ``make gate-sce-paths`` checked at 4.1 and ``make sce-paths`` checks from 5.0 (physical design document, section Clock gate test enable from scan_en) and on the tester's sequence.
- release 4.1: the stuck copy of the capture simulation ties all 58 enables low at once, and a single gate's enable stuck at one value is simulated only by the fault simulation, which is not part of sign-off.
- release 4.1: ``ID`` is 0x4B44_5603 in 4.0 and 4.1, so no register tells the two revisions apart, while each fails the other's scan patterns.
- release 4.1: the reset paths are not tested by scan, since both resets are held inactive in capture. This holds for 5.0 as well.
- release 5.0: ``ID`` is 0x4B44_5603 in 5.0 too, so no register tells 4.0, 4.1 and 5.0 apart. The chip must know which block it carries.
- release 5.0: a one-clock capture cannot test the enable at 1 of the two held-register gates, or a fault that keeps either closed, since their registers take nothing but ``A_DOUT``, which is unknown in capture. In function such a fault makes the capture registers take a stale word after every stall. No observe point was added.
- release 5.0: ``shift_entry`` shows that no assertion fires in shift and capture, not any function there, and on the earlier RTL it fails only for fills whose next lookup hits the tile that the first shift edge writes into every tag.
- release 5.0: the RTL is no longer proved equal to the 4.1 sources; the twelve bench runs give the same figures on both.
- release 5.0: the fault simulation uses random patterns alone, so the chip's ATPG reach is not shown. Its 5.0 and 4.1 figures come from different netlists and fault lists and stand side by side as coverage alone.
- release 5.0: no small case of ``fault-sim-check`` holds a chain whose last flop also drives a functional output, so the simulator's change for chain 7 was seen to work on the 5.0 netlist alone.
- release 5.0: the second chip's slot size, its TopMetal2 strap plan and the block's share of the drop are assumptions taken from the plan and the first chip. The drop of run 36 and the outline checks rest on them.
- release 5.0: the power budget by unit and kind was written down after the first 5.0 layout (run 35), from the plan's figures alone, not before layout.
