32 Release 4.0
==============

A clean clone of commit ``1611c1b``, with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``TMPDIR`` set, ran ``make signoff`` in 28.2 minutes: the flow from synthesis to GDS, the hand-off views, every own check, the view check, the equivalence runs and the whole sign-off::

    hit latency 6 cycles over 125 pixels, limit 7
    xcheck: 1724 clk and 580 cfg_clk samples, 0 unknown
    test=workload                        reads: PASS, 16384 lookups, 6394 reads, 55174 reads skipped
    single_port_top                      reads: PASS, 160 lookups, 598 reads, 0 reads skipped
    hit_miss PASS, almost_full PASS, swap PASS, resets PASS
    ren_high_on_writes_full: caught by case=almost_full: ... full FIFO: pixel 0 at ... (and the other 26)
    scan: PASS, 8 chains, 747 shift cycles
    slice check: PASS
    clock check: PASS
    utilization check: PASS
    spare check: PASS
    pin check: PASS (0 differences); reference 1560.12 x 1047.06 um ...; new 1374.36 x 926.1 um ...
    view check: slow PASS
    view check: fast PASS
    view check: lef PASS
    equivalence points: PASS, 1 outputs and 1 registers differ, all listed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS khanka_dve: 30 passed; not applicable: lock, frozen, levels, faults

The bad copies of the spare and pin checks each failed as required, the committed feed points equal those made from the layout, the equivalence checker proved the routed netlist equal to the RTL at ``test_mode`` 0 and 1 and the 4.0 RTL equal to the 3.0 RTL outside the boxed wrappers, and told the broken copy apart at the listed points, and the built views equal the committed ones (sign-off's ``rebuilt`` check). The record check found every figure within 2% of run 31's, so the rebuild gives the figures of the README's 4.0 column. No locked copy stands beside the clone, so its lock check was not applicable; in the work tree it passed (run 31).

``signoff run signoff/khanka_dve.toml --release`` then ran in the same clone in 15.2 minutes and gave SIGNOFF PASS with nothing open, with the same checks not applicable. A release run leaves out the kit's extra DRC rules at this size; run 31 and the ``make signoff`` above ran them. **Release 4.0 is commit** ``1611c1b``.

``.ci/run`` in a fresh clone of ``1611c1b`` with an empty environment passed in 9.6 minutes, beside the ``make signoff`` above.
