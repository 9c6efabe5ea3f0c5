30 Release 3.0 rebuilt in its worktree
======================================

``make release-3.0`` checked out commit ``6a69e1f`` in a git worktree under ``build/release_3_0`` and ran that commit's ``make signoff`` there, from 01:46 to 02:23 (37.2 minutes), with no other sign-off beside it. The first 4.0 layouts ran beside it with four threads each.

The flow rebuilt 3.0 to GDS with its post-route ECO and the hand-off views, and every own check of 3.0 passed: the hit latency (6 cycles over 125 pixels), the four-state reset run (1,724 ``clk`` and 580 ``cfg_clk`` samples, none unknown), the four-state field per bank, the read checker with its directed run, the almost-full mutants, the scan shift through the eight routed chains, the slice, clock, utilization and spare checks, the pin check against the 2.0 LEF with positions and its bad copies, and the view check. The routed netlist was proved equal to the 3.0 RTL at ``test_mode`` 0 and 1, the 3.0 netlist equal to the 2.0 RTL, and the broken copy of the 2.0 RTL was told apart at the listed points.

The sign-off run gave::

    SIGNOFF PASS khanka_dve: 30 passed; not applicable: lock, frozen, levels, faults
    PASS  record       18 of 18 items passed

with setup +0.486 ns, hold +0.113 ns, 28.482 mW, 33,310 cycles and a die of 1,633,539 um2, the figures of run 28, which the record check compared. No locked copy stands beside the worktree, so its lock check was not applicable. That commit's ``make release-2.0``, which rebuilds release 2.0 and through it releases 1.0 to 1.3, was not run here; run 27 ran it at the 3.0 commit.

The power table of this rebuild (``make power-analysis-3.0``) gives the 3.0 column of the power comparison in the physical design document. The register activity that the same target simulates stopped: ``flow/activity_groups.py`` looks for a register in the scope of the generate block that writes it, and found no ``u_out_buf`` entry there (``gen_entry[0].entry``), since the entries are an array of the module; the configuration registers' mirror words, slices of a module vector written from ``gen_mirror``, fail in the same way. The activity of 3.0's registers is therefore not given.
