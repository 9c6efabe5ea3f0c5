11 Whole sign-off with the changed lock
=======================================

The lock changed after run 09: the size check is now a ceiling of 60,000 synthesized cells at a ratio of 1, and a goal holds the die area to at most 1,682,200 um2. With the lock copied again, the whole sign-off command ran with ``--record`` on the layout built from the files of commit ``8da69f2`` (slice registers held, fast-corner estimates, the ECO stage and the 12% corner scaling of run 10), from a snapshot of ``build/flow/results`` (``-D layout=``). It took 28 minutes, 27 of them in DRC with the main and extra rules, while CI ran beside it. The verdict was SIGNOFF PASS with 30 checks passed, and frozen, levels, faults and record not applicable (record wrote ``runs/signoff.csv``).

Excerpts of the report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 5 s
            note: the design has 29373 of the 60000 cells planned
    PASS  slack        39 of 39 items passed, 178 s
    PASS  gatesim      24 of 24 items passed, 263 s
    PASS  mutants      2 of 2 items passed, 329 s
            note: survivor 21 (all): rtl/resampler.sv:58: u_resampler.read_fy is never reset
    PASS  ir           2 of 2 items passed, 342 s
    PASS  rtl          7 of 7 items passed, 427 s
            note: not a full proof: 649 of 11753 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1635 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS khanka_dve: 30 passed; not applicable: frozen, levels, faults, record

================================ =================== =================== ======================
figure                           run 08              run 11              limit or target
================================ =================== =================== ======================
setup slack, slow, functional    +0.386 ns           +0.373 ns           0
setup slack, slow, shift         +1.292 ns           +1.384 ns           0
hold slack, fast                 +0.046 ns           +0.113 ns           0
clock mean arrival, clk, slow    2.094 ns            2.123 ns
clock skew, clk (sign-off)       0.131 ns            0.136 ns
register arrival at ports        0.042 ns off mean   0.061 ns off mean
DRC markers, router violations   0, 0                0, 0                0
workload power, typical          44.65 mW            44.22 mW
static drop, VDD and VSS         0.043%              0.042%, 0.038%      3%
cell area                        523,692 um2         534,999 um2
utilization, routed              56.0%               56.7%
die area                         1,682,111 um2       1,682,111 um2       1,682,200 um2
synthesized cells                29,373              29,373              60,000
lines, branches covered          100%, 99.5%         100%, 99.5%         90%
mutants caught                   29 of 30, 20 of 20  29 of 30, 20 of 20  26 of 30, 14 of 20
pixels_per_cycle                 0.4919              0.4919              0.45
hit_pixels_per_cycle             1.0                 1.0                 1.0
================================ =================== =================== ======================

The project's own checks ran on the same layout and passed: hit latency 6 cycles (limit 7); no unknown control output after reset; all eight chains shift intact; every slice register on its site (0.00 row heights across and up); ``clk`` insertion 1.813 to 2.332 ns with derates and skew 0.519 ns (limits 2.7 and 0.6); each ``B_CLK`` within 0.151 ns of its capture registers; 52.9% at the floorplan and 55.19% placed; the view check at both corners and on the LEF (widest difference 2.1 ps); equivalence of the routed netlist with the RTL with ``test_mode`` at 0 and at 1. With sign-off's fast SPEF of this run, the worst hold into the SRAMs' ``A_DIN`` is 0.154 ns (run 08: 0.046 ns). ``routed-checks-fail`` and ``view-check-fail`` failed as required on their perturbed copies.

Not judged: DRC density rules, the inside of the SRAMs, scan capture (its configuration is compared by the test-mode equivalence, but no capture cycle is simulated or timed) and glitch power. The mutant ``read_fy`` survived as in run 08; in one of two runs of the function checks in the same session, sign-off proved it changes no output and replaced it.
