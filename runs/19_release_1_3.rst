19 Release 1.3
==============

Commit ``54b0a23`` was cloned into a new folder with an empty ``HOME`` and an empty build folder, and ``make signoff`` ran there. It rebuilt release 1.0 from its unchanged RTL and scripts, the field-overrun ECO of 1.1 on that database, the spare-cell ECO of 1.2 on the 1.1 database and the metal-only change of 1.3 on the 1.2 database, ran the own checks of all four, and then the four whole sign-off runs side by side, each in its own folder under ``build/signoff``. It took 72.9 minutes: about 16 to build and check the four layouts, and about 57 for the four sign-off runs, whose DRC with the kit's extra rules took 54 to 57 minutes in each::

    SIGNOFF PASS khanka_dve_spare_cells: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS khanka_dve: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS khanka_dve_field_overrun: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS khanka_dve_overrun_swap: 31 passed; not applicable: lock, levels, faults
    make signoff rc=0 seconds=4372

Each run's ``record`` check compared its figures with ``runs/signoff.csv`` and passed (18 of 18 items), so the four layouts came out with the figures of runs 11, 14, 16 and 18. The 1.3 change took the same spares and routed the same 12 nets as in run 18::

    metal: cluster c064, spares spare_c064_00, spare_c064_03, spare_c064_05, nand3 130.6 um from OVERRUN, each spare within 139.3 um of what it joins
    metal: 10 nets routed again, 912 neighbours held as special wiring, 882 free to move below Metal3
    route diff: 12 nets differ

and the 1.3 views and spare table it built equal the committed ones in ``views/overrun_swap``. Its own checks passed: the equivalence checker's proof that the 1.3 routed netlist equals the 1.3 RTL with ``test_mode`` at 0 and at 1 (exit 0); ``equivalence points: PASS`` against the 1.2 RTL, and a failure on the list without ``OVERRUN``; ``bench misses: PASS, 3 runs fail with exactly the 31 listed checks``, and a failure on the list one line short; the five set-term mutants caught; ``spare check: PASS`` with the used spares, and a failure on each of the two bad copies; ``scan: PASS, 8 chains, 742 shift cycles``; ``xcheck: 1743 clk and 622 cfg_clk samples, 0 unknown``; and the view, slice, clock (skew 0.526 ns) and utilization checks. The checker's lines are in ``tools/logs/run19_equivalence.txt``. The own checks of 1.0, 1.1 and 1.2 passed as in run 17.

Then ``signoff run signoff/khanka_dve_overrun_swap.toml --release`` ran on the same checkout, in 16.2 minutes::

    PASS  frozen       15 of 15 items passed, 155 s
    PASS  drc          3 of 3 items passed, 745 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS khanka_dve_overrun_swap: 31 passed; not applicable: lock, levels, faults

Nothing was open, so commit ``54b0a23`` is release 1.3.

CI (``.ci/run`` in a fresh clone of ``54b0a23`` with an otherwise empty environment) passed in 10.1 minutes, with the function checks of 1.0, 1.1 and 1.3 side by side.

========================== =============== =============== =============== ===============
figure                     release 1.0     release 1.1     release 1.2     release 1.3
========================== =============== =============== =============== ===============
setup, slow corner         +0.373 ns       +0.373 ns       +0.367 ns       +0.367 ns
hold, fast corner          +0.113 ns       +0.113 ns       +0.113 ns       +0.113 ns
shift setup                +1.384 ns       +1.308 ns       +1.308 ns       +1.308 ns
cells added, moved         n/a             19, 0           1,242, 0        0, 0
nets rerouted              n/a             51              534             12
masks altered              all             all             all             5 (Metal1 to Metal3)
DRC markers, LVS           0, clean        0, clean        0, clean        0, clean
drop ``VDD``, ``VSS``      0.0424%,        0.0424%,        0.0423%,        0.0423%,
                           0.0385%         0.0385%         0.0385%         0.0385%
power                      44.22 mW        44.23 mW        44.24 mW        44.24 mW
========================== =============== =============== =============== ===============

Not run here: the lock check, which has no locked copy beside a clone and was N/A in all four configurations (it passed in run 18, in the project's own folder), and the kit's extra DRC rules in the release run, which the ``make signoff`` above ran on the same layout with no marker.
