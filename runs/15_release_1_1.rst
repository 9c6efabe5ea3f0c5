15 Release 1.1
==============

Commit ``4304858`` was cloned into a new folder with an empty ``HOME`` and an empty build folder, and ``make signoff`` ran there. It rebuilt release 1.0 from its unchanged RTL and scripts (synthesis, every layout stage, the hand-off views, the own checks, the view check and the test-mode equivalence) and signed it off, then built the field-overrun ECO on that database and ran the ECO's own checks and its sign-off, in 71.7 minutes::

    SIGNOFF PASS khanka_dve: 30 passed; not applicable: lock, frozen, levels, faults
    PASS  frozen       6 of 6 items passed, 106 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS khanka_dve_field_overrun: 31 passed; not applicable: lock, levels, faults
    make signoff rc=0 seconds=4303

The ECO reported what it did in run 14 (``eco: 19 cells added in all, 45 nets rerouted``, ``eco: repair added 0 cells``), and the 1.1 views it built equal the committed ones in ``views/field_overrun``. Its own checks passed: the equivalence checker's proof that the ECO's routed netlist equals the patched RTL with ``test_mode`` at 0 and at 1 (exit 0) and differs from the released RTL (exit 1), ``scan: PASS, 8 chains, 742 shift cycles``, ``xcheck: 1743 clk and 622 cfg_clk samples, 0 unknown``, and the view, slice, clock and utilization checks. The checker's lines are in ``tools/logs/run15_equivalence.txt``.

Then ``signoff run signoff/khanka_dve_field_overrun.toml --release`` ran on the same checkout, in 10.5 minutes::

    PASS  frozen       6 of 6 items passed, 119 s
    PASS  drc          3 of 3 items passed, 499 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    SIGNOFF PASS khanka_dve_field_overrun: 31 passed; not applicable: lock, levels, faults

Nothing was open, so commit ``4304858`` is release 1.1.

========================== ======================= =======================
figure                     release 1.0             release 1.1
========================== ======================= =======================
setup, slow corner         +0.373 ns               +0.373 ns
hold, fast corner          +0.113 ns               +0.113 ns
shift setup                +1.384 ns               +1.308 ns
cells added, moved         n/a                     19, 0
nets rerouted              n/a                     51
DRC markers, LVS           0, clean                0, clean
drop ``VDD``, ``VSS``      0.0424%, 0.0385%        0.0424%, 0.0385%
power                      44.22 mW                44.23 mW
mutants                    29 of 30, 20 of 20      29 of 30, 20 of 20
========================== ======================= =======================

Not run here: the lock check, which has no locked copy beside a clone and was N/A in both configurations (it passed in run 14, in the project's own folder), and the kit's extra DRC rules in the release run, which run 14 ran on the same layout with no marker.
