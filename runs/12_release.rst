12 Release 1.0
==============

Commit ``2b7d6a2`` was cloned beside the project with an empty ``HOME`` and a new, empty build folder, and ``make signoff`` ran there. It rebuilt everything from the RTL: synthesis, every layout stage including the ECO, the hand-off views, the own checks, the view check, the test-mode equivalence of the routed netlist and then the whole sign-off, in 29.5 minutes. The ECO reported the same figures as in run 10 (setup 0.103 to 0.369 ns, hold 0.051 to 0.112 ns, 771 cells added), and the whole run gave::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1586 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=44.224 period_ns=7.1428 setup_slack_ns=0.37345 hold_slack_ns=0.1127 ...
    SIGNOFF PASS khanka_dve: 31 passed; not applicable: frozen, levels, faults

``rebuilt`` found the committed LEF and Liberty views equal to the ones the clean checkout built, and ``record`` found every main figure within 2% of ``runs/signoff.csv``: the figures equal run 11's. Then ``signoff run signoff/khanka_dve.toml --release`` ran in the same clone, in 6 minutes::

    PASS  drc          3 of 3 items passed, 300 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS khanka_dve: 31 passed; not applicable: frozen, levels, faults

No item was pending. Commit ``2b7d6a2`` is therefore release 1.0.

The own checks in the same ``make signoff`` gave the figures of run 11: hit latency 6 cycles, no unknown control output, eight chains intact, every slice register on its site, ``clk`` insertion 1.813 to 2.332 ns and skew 0.519 ns, the view check passing at both corners and on the LEF, and both equivalence configurations proved.

Not judged by the release run: the kit's extra DRC rules, which run 11 ran on the same layout with no marker, and everything listed as not judged in run 11.
