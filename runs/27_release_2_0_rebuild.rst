27 Release 2.0 rebuilt in its worktree
======================================

``make release-2.0`` checked out commit ``abc1d71`` in a git worktree under ``build/release_2_0`` and ran that commit's ``make signoff`` there, with an otherwise empty environment, from 20:57 to 21:38 (41 minutes), alone beside the 3.0 layout runs of run 25 and without another sign-off beside it.

The flow rebuilt 2.0 to GDS with its post-route ECO and the hand-off views, and every own check of 2.0 passed: the hit latency, the four-state reset run, the read checker, the scan shift through the eight routed chains (747 shift cycles), the slice, clock, utilization and spare checks, the pin check against the 1.3 LEF with its bad copies, and the view check. The routed netlist was proved equal to the 2.0 RTL at ``test_mode`` 0 and 1, and the 2.0 netlist against the 1.3 RTL ended in the listed difference and the aligned proof.

The sign-off run gave::

    SIGNOFF PASS khanka_dve: 30 passed; not applicable: lock, frozen, levels, faults
    PASS  record       18 of 18 items passed

with setup +0.416 ns, hold +0.114 ns, 26.971 mW and 33,310 cycles, the figures of run 21, which the record check compared. No locked copy stands beside the worktree, so its lock check was not applicable. ``make release-1.3`` of that commit, which rebuilds releases 1.0 to 1.3, was not run here; run 22 ran it at that commit.
