17 Release 1.2
==============

Commit ``2537004`` was cloned into a new folder with an empty ``HOME`` and an empty build folder, and ``make signoff`` ran there. It rebuilt release 1.0 from its unchanged RTL and scripts, the field-overrun ECO of 1.1 on that database and the spare-cell ECO of 1.2 on the 1.1 database, ran the own checks of all three, and then the three whole sign-off runs side by side, each in its own folder under ``build/signoff``. It took 50.6 minutes: about 11 to build and check the three layouts, and about 39 for the three sign-off runs, whose DRC with the kit's extra rules took 38 minutes in each::

    SIGNOFF PASS khanka_dve_spare_cells: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS khanka_dve: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS khanka_dve_field_overrun: 31 passed; not applicable: lock, levels, faults
    make signoff rc=0 seconds=3037

Each run's ``record`` check compared its figures with ``runs/signoff.csv`` and passed (18 of 18 items), so the three layouts came out with the figures of runs 11, 14 and 16. The spare ECO reported what it did in run 16 (``spares: 1242 cells added, 4884 fill cells taken out``), the plan rebuilt from the 1.1 layout equals the committed one, and the 1.2 views and spare table it built equal the committed ones in ``views/spare_cells``. Its own checks passed: ``spare check: PASS`` with each of the five bad copies failing, the equivalence checker's proof that the 1.2 routed netlist equals the patched RTL of 1.1 with ``test_mode`` at 0 and at 1 (exit 0), ``scan: PASS, 8 chains, 742 shift cycles``, ``xcheck: 1743 clk and 622 cfg_clk samples, 0 unknown``, and the view, slice, clock and utilization checks. The checker's lines are in ``tools/logs/run17_equivalence.txt``. The own checks of 1.0 and 1.1 passed as in run 15.

Then ``signoff run signoff/khanka_dve_spare_cells.toml --release`` ran on the same checkout, in 9.6 minutes::

    PASS  frozen       7 of 7 items passed, 135 s
            note: clock_tree: frozen.except allows 69 changes
    PASS  drc          3 of 3 items passed, 571 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    SIGNOFF PASS khanka_dve_spare_cells: 31 passed; not applicable: lock, levels, faults

Nothing was open, so commit ``2537004`` is release 1.2.

CI (``.ci/run`` in a fresh clone of ``2537004`` with an empty ``HOME``) passed in 5.7 minutes.

========================== ======================= ======================= =======================
figure                     release 1.0             release 1.1             release 1.2
========================== ======================= ======================= =======================
setup, slow corner         +0.373 ns               +0.373 ns               +0.367 ns
hold, fast corner          +0.113 ns               +0.113 ns               +0.113 ns
shift setup                +1.384 ns               +1.308 ns               +1.308 ns
cells added, moved         n/a                     19, 0                   1,242, 0
nets rerouted              n/a                     51                      534
DRC markers, LVS           0, clean                0, clean                0, clean
drop ``VDD``, ``VSS``      0.0424%, 0.0385%        0.0424%, 0.0385%        0.0423%, 0.0385%
power                      44.22 mW                44.23 mW                44.24 mW
========================== ======================= ======================= =======================

Not run here: the lock check, which has no locked copy beside a clone and was N/A in all three configurations (it passed in run 16, in the project's own folder), and the kit's extra DRC rules in the release run, which the ``make signoff`` above ran on the same layout with no marker.
