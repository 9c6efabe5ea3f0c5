26 Whole sign-off of the third 3.0 layout, stopped in the DRC
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit ``096123f`` rebuilt nothing of the third layout of run 25, passed every own check, the view check and the three equivalence runs (the routed netlist against the 3.0 RTL at ``test_mode`` 0 and 1, the netlist against the 2.0 RTL proved equal, and against its broken copy a difference at the almost-full flag and the pixel outputs), and started the sign-off run. These checks passed before the run was stopped in the DRC:

    rebuilt, design, size, structure, equiv, crossings, placement, grid, antenna, macros,
    routing, bench, coverage, parasitics, electrical, slack, corners, lvs, clocks,
    constrained, sdc, exceptions, rtl, power, mutants, gatesim, ir

The power check's per-instance table sums to 28.55 mW, 6,493 nJ over the workload's 227,444.717 ns. The mutant check passed with five survivors:

- 20: ``u_cache_ctrl`` ``bank_miss[1]`` stuck at 1 in the held word's enable, so the held word never loads;
- 21: ``u_resampler`` ``read_fy`` never reset, as in 2.0;
- 94 and 103: ``lk_fy != 0`` stuck at 1 and ``lk_y0_odd`` stuck at 0 in the row's read enable, as in 2.0;
- 107: ``lk_valid`` stuck at 1 in a bank's read term, so banks are read outside a lookup.

20 and 107 are new. Both only add reads, and the read checker catches them (``tests/cases/read_mutants.txt``, ``make read-mutants``: all eleven caught).

The design review of 3.0 (rows S37 to S45) came in while the DRC ran. Its fixes change the layout's constraints (row S42), the own checks (S40, S43, S44) and the energy goal (S37), so the run was stopped, and the layout of the next commit went through the whole sign-off instead (run 28). The record of this run was not written.
