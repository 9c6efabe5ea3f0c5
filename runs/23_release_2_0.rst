23 Release 2.0
==============

A clean clone of commit ``abc1d71``, with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``TMPDIR`` set, ran ``make signoff`` in 42.1 minutes: the flow from synthesis to GDS, the hand-off views, every own check, the view check, the equivalence runs and the whole sign-off::

    hit latency 6 cycles over 125 pixels, limit 7
    xcheck: 1743 clk and 622 cfg_clk samples, 0 unknown
    test=workload                        reads: PASS, 16384 lookups, 6394 reads, 55174 reads skipped
    scan: PASS, 8 chains, 747 shift cycles
    slice check: PASS
    clock check: PASS
    utilization check: PASS
    spare check: PASS
    pin check: PASS (0 differences); reference 1583.64 x 1062.18 um (north 84, east 34, south 20, west 82, supply 2); new 1560.12 x 1047.06 um (north 84, east 34, south 20, west 82, supply 2)
    view check: slow PASS
    view check: fast PASS
    view check: lef PASS
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS khanka_dve: 30 passed; not applicable: lock, frozen, levels, faults

The bad copies of the spare and pin checks each failed as required, the equivalence checker proved the routed netlist equal to the RTL at ``test_mode`` 0 and 1 and gave the listed difference from the 1.3 RTL and the proof with the two changes written in, and the built views equal the committed ones (sign-off's ``rebuilt`` check). The record check found every figure within 2% of run 21's, so the rebuild gives the figures of the README's 2.0 column. No locked copy stands beside the clone, so its lock check was not applicable; in the work tree it passed (run 21).

``signoff run signoff/khanka_dve.toml --release`` then ran in the same clone in 14.3 minutes and gave SIGNOFF PASS with nothing open, with the same checks not applicable. A release run leaves out the kit's extra DRC rules at this size; run 21 and the ``make signoff`` above ran them. **Release 2.0 is commit** ``abc1d71``.

``.ci/run`` in a fresh clone of ``abc1d71`` with an empty environment passed in 9.6 minutes.
