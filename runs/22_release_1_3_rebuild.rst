22 Release 1.3 rebuilt in a worktree
====================================

``make release-1.3`` checked out commit ``54b0a23`` in a git worktree under ``build/release_1_3`` and ran that commit's own ``make signoff`` there, with the tools of its own ``tools/`` folder: release 1.0 to GDS with its views and own checks, the 1.1 ECO, the 1.2 spare cells and the 1.3 metal-only change on it, the own checks of each, then the four sign-off runs side by side. No locked copy stands beside the worktree, so each run's lock check was not applicable, as in the clean-clone release runs of 1.0 to 1.3.

Every build step and own check passed, among them the equivalence runs of each release, the 1.3 bench on the 1.2 RTL against its listed failures, and the spare checks with their bad copies. Of the four sign-off runs, three passed, and the run of the 1.3 configuration was ended by the kernel for want of memory (make's ``Error 137``), with four DRC runs and their routers side by side on the 48 GB machine. An earlier attempt, beside the 2.0 flow, lost the 1.1 run the same way. ``make release-1.3 RELEASE_1_3_GOALS=signoff-run-khanka_dve_overrun_swap`` then ran the 1.3 configuration alone in the same worktree, and it passed. The whole took 59 minutes and the run alone 39::

    SIGNOFF PASS khanka_dve: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS khanka_dve_field_overrun: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS khanka_dve_spare_cells: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS khanka_dve_overrun_swap: 31 passed; not applicable: lock, levels, faults

============================= ========== ========= ========== =====
configuration                 setup      hold      power      DRC
============================= ========== ========= ========== =====
``khanka_dve`` (1.0)          +0.373 ns  +0.113 ns 44.22 mW   0
``khanka_dve_field_overrun``  +0.373 ns  +0.113 ns 44.23 mW   0
``khanka_dve_spare_cells``    +0.367 ns  +0.113 ns 44.24 mW   0
``khanka_dve_overrun_swap``   +0.367 ns  +0.113 ns 44.24 mW   0
============================= ========== ========= ========== =====

Each run's record check passed against the figures committed at ``54b0a23``, so the rebuild gives the released figures. ``make power-analysis-1.3`` read this build for the analysis of the physical design document, section Power. The release run (``--release``) of 1.3 was not repeated here; run 19 made it.
