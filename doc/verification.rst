Khanka-DVE verification
=======================

``khanka_dve`` is verified by one self-checking testbench, ``khanka_dve_tb``, which drives the block through its ports alone and compares every pixel, tile request and register value with a reference model. Own tests measure the hit latency, look for unknown control outputs and shift the scan chains of the laid-out netlist. The testbench is built with Verilator and runs from the project root. ``make bench`` runs its twelve runs standalone, and sign-off runs the same twelve from the plusargs in ``design.json``.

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

Before the first judged reset the bench pulses both resets once. From a random start a reset synchronizer can already hold 0, so the fall of its input makes no edge on its output, and in simulation the registers behind a clock gate that the stale state keeps closed are never reset. The first pulse sets the synchronizers to 1, and the ports are judged from the second. In hardware the asynchronous reset acts on its level, so this concerns simulation alone.

Runs
----

The cycles are simulated ``clk`` cycles and the seconds the wall-clock time of each run in a standalone ``make bench`` on the RTL (commit f49240a with uncommitted bench changes). All twelve take 1.7 s together.

========================================= ======== ======= =====================================================================
run                                       cycles   seconds checks
========================================= ======== ======= =====================================================================
``test=workload``                         33,792   0.15    the workload case with ``px_ready`` always 1 and a fill latency of 40, prints ``pixels_per_cycle``, which must be at least 0.45
``test=hit``                              4,671    0.03    the hit case of ``FOLD_STAGES`` steps in one tile, prints ``hit_pixels_per_cycle``, which must be 1.0
``test=keyer +seed=1``                    54,530   0.22    nine cases back to back with ``px_ready`` at 50, 15 and 90%, then the burst check on an eight-step case
``test=keyer +seed=2``                    54,477   0.20    the same with another seed
``test=fillready +seed=3``                17,853   0.05    four cases with random ``fs_req_ready``, random fill latency, gaps between beats and beats offered outside fills
``test=fillready +seed=4 +ready_high``    17,414   0.05    the same with ``fs_req_ready`` always 1
``test=program8``                         30,518   0.08    four programs of 5 to 11 steps, then lengths 0 to 3, 8 and 13 on one set
``test=commit +seed=5``                   168,245  0.53    reset values, masks, ``COMMIT`` and ``REFUSED``, ignored writes, delayed and merged starts, empty windows and the races of the interface document
``test=edges``                            3,583    0.01    taps outside every edge, saturating reflections, accumulators at the 32-bit limits, one-column and one-pixel sources
``test=resets +seed=6``                   32,260   0.10    ``rst_n`` and ``cfg_rst_n`` alone and together in traffic, transfers over ``rst_n`` and ``field_start`` round ``rst_n``
``test=resets +seed=8``                   32,036   0.13    the same with another seed
``test=cdc +seed=7``                      30,975   0.11    ``cfg_rst_n`` in every ``cfg_clk`` cycle of a write, at several phases
========================================= ======== ======= =====================================================================

Register port and commit
^^^^^^^^^^^^^^^^^^^^^^^^

The commit run writes all ones to every address below 64 and checks the read-back masks, ID and the unlisted addresses. With ``COMMIT`` at 1 it writes ID, STATUS and six unlisted addresses and requires ``REFUSED`` to stay 0 (interface document, section Coefficient sets and field start), then checks that a shadow write is refused and that ``CONTROL`` bit 1 clears ``REFUSED``. It sweeps a commit write over 40 offsets round a start event, a shadow write over 30 offsets round a copying swap and a second start event over 16 offsets round the swap at the end of a field. Each sweep must see both outcomes.

Resets
^^^^^^

The reset runs interrupt traffic with ``rst_n`` of minimum length at random phases and then require every register at its reset value. A sweep places a ``rst_n`` pulse of 4.1 cycles at 24 offsets from 0 to about 119 ns after the rise of ``cfg_req``, once for a write and once for a read, with the host holding ``cfg_req`` up to two cycles after ``cfg_ack``. Every transfer must be acknowledged, a write must end at 0 or at its new value, with both outcomes seen, and a read must return the old value or 0. The runs also check ``field_start`` held high through ``rst_n``, start events while ``rst_n`` is low, a commit in flight over ``rst_n``, ``cfg_rst_n`` alone in traffic and a transfer in the first ``cfg_clk`` cycle after it. The cdc run asserts ``cfg_rst_n`` in each of the first 12 cycles of a write at four phases, with the request held or dropped, and round the crossing at 26 finer phases. An interrupted write must be performed once with its own data or not at all, never on another register, and must not be acknowledged.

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

Random starts
-------------

Sign-off's gate-level simulation starts from random register and memory values. The same starts were applied to the RTL bench built with ``--x-initial unique``, running all twelve runs with ``+verilator+rand+reset+2`` and seeds 1 to 4, and once with all ones. Before the bench pulsed the resets twice, seed 1 failed in every run. A pixel with ``px_line_end`` and ``px_field_end`` set left the port at cycle 166 (1.186 us) with no field started. In a build with waveform tracing, whose random values differ, seeds 2, 5, 7 and 9 of 2 to 12 failed in the same way, and its trace of seed 7 (failing at cycle 92) shows the cause. The reset synchronizer of ``rst_n`` had started at 0, so the core reset net never fell, and the resampler's valid bits on their gated clock kept their random 1 through the reset. A stale pixel in the lookup stage requested a tile at 118 ns, and the fill held the pipeline until 639 ns, when the stale pixels moved on into the output FIFO. With the double pulse all 48 random runs and the 12 all-ones runs pass.

Coverage and mutants
--------------------

From a run of sign-off's function checks (design, bench, coverage and mutants, all passed) on commit f49240a with uncommitted bench changes. The twelve runs took 1.3 s of simulation there.

=============================== ===================== =======
item                            result                limit
=============================== ===================== =======
lines                           622 of 622, 100%      90%
branches                        212 of 213, 99.53%    90%
mutants, all                    29 of 30, 96.7%       85%
mutants, control                20 of 20, 100%        70%
=============================== ===================== =======

The branch not reached is the ``else`` at ``rtl/out_buf.sv`` line 46, where the FIFO is full. The FIFO never holds 8 pixels, because the almost-full flag stops the pipeline at 7. One control mutant was proved to change no output and was replaced.

Survivors
^^^^^^^^^

An earlier run of the same checks, made before the burst check was added, left two survivors.

=================================================== ========================================================================================================
mutant                                              outcome
=================================================== ========================================================================================================
almost-full threshold 7 changed to 6 (output FIFO)  caught by the burst check of the keyer runs, which sees 7 pixels on consecutive edges instead of 8 (``test=keyer +seed=1`` in the sign-off run). The check was first run on a patched copy of the RTL, where both keyer runs failed.
``read_fy`` of the resampler never reset            no test. The register is loaded on every enabled edge from the lookup stage, together with the valid bit that travels beside it, and that valid bit is reset. A pixel reaches the output FIFO only with a valid bit set, and it carries the ``read_fy`` loaded at the same edge as that bit, so no start value of ``read_fy`` can reach a port.
=================================================== ========================================================================================================

Not checked
-----------

The open rows of the bench in ``signoff/pending`` (keys starting ``bench_``):

- a rise of ``field_start`` at the first sampling edge after ``rst_n`` is not tested. No port can show its outcome, because after ``rst_n`` ``COMMIT`` is 0 and the active window is empty, so an event taken there swaps in nothing.
- a start event is not placed in the exact cycle of a swap, because the interface document does not give the delay of the registered ``field_start``. The sweep of 16 offsets accepts either outcome in a window of 8 cycles and checks both ends.

Known weaknesses:

- the unknown-output test does not catch an unknown ``px_ready``. The output register loads under an ``if``, which keeps its old value in four-state simulation on an unknown condition, so ``px_valid`` stays known and the run fails only on its pixel count.
- RTL simulation cannot show the mixed-bit case of a ``cfg_rst_n`` during a write, in which some held bits load and others do not. The cdc run sees each write performed whole or not at all.
- equivalence checking holds ``scan_en`` and ``test_mode`` at 0, so the test-mode paths are compared only by the scan shift test, and capture is not exercised at all.
- a ``CONTROL`` write while ``COMMIT`` is 1 is not checked for ``REFUSED``. The status table defines ``REFUSED`` by discarded shadow writes, but the rule on ignored writes names only ID, STATUS and unlisted addresses.
- the hit latency test reads four signals inside the design (the last fold stage's valid bit, the pipeline enable, the port register's load and the FIFO's empty flag), so it depends on their names.
