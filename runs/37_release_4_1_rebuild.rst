37 Release 4.1 rebuilt in its worktree
======================================

``make release-4.1`` checked out commit ``5f9f038`` in a git worktree under ``build/release_4_1`` and ran that commit's ``make signoff`` there, from 10:49 to 12:01 (72.1 minutes), with no other whole sign-off beside it. The 5.0 arrangements of run 35 ran beside it with four threads each, and the sign-off subsets of their power tries.

That ``make signoff`` rebuilt release 4.0 to GDS with its post-route ECO and hand-off views, ran the 4.0 own checks, the view check and the equivalence runs, and the 4.0 sign-off; it then made the 4.1 change on the routed 4.0 database, ran the 4.1 own checks and the 4.1 sign-off. Every step passed:

- 4.0: hit latency (6 cycles over 128 pixels), the four-state reset run, the read checker, the scan shift through the eight routed chains, the slice, clock (insertion 1.640 to 1.995 ns, skew 0.355 ns), utilization, spare and pin checks, the view check, the routed netlist equal to its RTL at ``test_mode`` 0 and 1, the 4.0 RTL equal to 3.0's outside the SRAM wrappers, and its broken copy told apart.
- 4.1: the mask comparison (Metal2, Via2, Metal3, Via3 and Metal4, and its failing case), the view and pin checks, the equivalence runs (routed 4.1 equal to the 4.1 RTL at ``test_mode`` 0 and 1; the 4.1 RTL equal to 4.0's at ``test_mode`` 0; at ``test_mode`` 1 a proved difference at 1 output and 16 registers, all listed), the scan shift, the capture simulation (403 loads, PASS; 4.0 failing with 430,032 bits behind closed gates; every ``GATE`` low failing with 105,286 bits behind open gates), the fault simulation (86.23% on 4.0 and 85.54% on 4.1 of 236,584 faults) and its small cases, the ``scan_en`` bound and its failing case, and the slice, clock and stall checks.

The two sign-off runs gave::

    SIGNOFF PASS khanka_dve: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS khanka_dve_gate_test_enable: 31 passed; not applicable: lock, levels, faults
    PASS  record       18 of 18 items passed

with setup +0.397 ns, hold +0.111 ns, 28.430 mW (28.429 mW for 4.1), 33,310 cycles and a die of 1,272,795 um2 in both, the figures of run 33, which each record check compared. No locked copy stands beside the worktree, so its lock check was not applicable. That commit's ``make release-3.0``, which reaches 3.0 and every release before, was not run here; run 30 is the last rebuild of 3.0.

The 4.0 layout of this rebuild is the reference of the 5.0 arrangements (run 35): its global route ended with 36 tracks over on 35 edges, none short, a tightest area of 97% and 2,181,625 um of wire, and ``A_CLK`` arrived at 1.700 to 1.741 ns after the tree. Its power by unit and kind (``make power-table`` on this rebuild's sign-off) is the 4.0 column of the 5.0 power comparison in the physical design document.
