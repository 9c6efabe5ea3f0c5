08 Whole sign-off run, passing
==============================

After the scan-enable buffers were renamed (run 07), the flow was rerun from placement and the whole sign-off command ran on the routed design of commit ``2be22c0`` with ``--record``. It took 40 minutes, 32 of them in DRC. The verdict was SIGNOFF PASS with 29 checks passed and frozen, rebuilt, levels, faults and record not applicable (record wrote ``runs/signoff.csv``).

Excerpts of the report::

    PASS  structure    6 of 6 items passed, 15 s
    PASS  crossings    7 of 7 items passed, 41 s
            note: mode shift only shifts scan chains, and was not searched
    PASS  equiv        6 of 6 items passed, 102 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  gatesim      24 of 24 items passed, 215 s
    PASS  power        4 of 4 items passed, 243 s
    PASS  ir           2 of 2 items passed, 300 s
    PASS  lvs          10 of 10 items passed, 375 s
    PASS  rtl          7 of 7 items passed, 400 s
            note: not a full proof: 661 of 11753 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1942 s
    SIGNOFF PASS khanka_dve: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================ =================== ======================
figure                           run 08              limit or target
================================ =================== ======================
setup slack, slow, functional    +0.386 ns           0
setup slack, slow, shift         +1.292 ns           0
hold slack, fast                 +0.046 ns           0
clock mean arrival, clk, slow    2.094 ns
clock skew, clk (sign-off)       0.131 ns
register arrival at ports        0.042 ns off mean
DRC markers, router violations   0, 0                0
workload power, typical          44.65 mW
static drop                      0.043% (0.52 mV)    3%
utilization, routed              56.0%
lines, branches covered          100%, 99.5%         90%
mutants caught                   29 of 30, 20 of 20  26 of 30, 14 of 20
pixels_per_cycle                 0.4919              0.45
hit_pixels_per_cycle             1.0                 1.0
================================ =================== ======================

The project's own checks ran on the same layout: hit latency 6 cycles (limit 7); no unknown control output after reset; all eight chains shift intact (485 or 486 flops on ``clk``, 83 on ``cfg_clk``); every slice register within 2.0 rows of its site; ``clk`` insertion 1.755 to 2.293 ns with derates and skew 0.538 ns (limits 2.7 and 0.6); each ``B_CLK`` within 0.162 ns of its capture registers; 52.9% utilization at the floorplan on a 1.5012 outline.

Not judged: DRC density rules (not asked for), the inside of the SRAM macros, the shift mode's crossings, equivalence with the scan enable or test mode at 1 (the scan-shift simulation stands in for shift), and glitch power. The drop figure is static at the typical corner with the workload's activity, fed over the 41 TopMetal1 pin shapes of each supply.
