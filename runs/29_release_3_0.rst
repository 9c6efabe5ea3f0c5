29 Release 3.0
==============

A clean clone of commit ``6a69e1f``, with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``TMPDIR`` set, ran ``make signoff`` in 40.4 minutes: the flow from synthesis to GDS, the hand-off views, every own check, the view check, the equivalence runs and the whole sign-off::

    hit latency 6 cycles over 125 pixels, limit 7
    xcheck: 1724 clk and 580 cfg_clk samples, 0 unknown
    x_weight_top: PASS, bank 0 (and banks 1 to 3)
    test=workload                        reads: PASS, 16384 lookups, 6394 reads, 55174 reads skipped
    reads_top_bit                        reads: PASS, 24 lookups, 96 reads, 0 reads skipped
    write_alone_at_5: caught: ... out_buf.sv:95: ... immediate assertion failed (and the other two)
    scan: PASS, 8 chains, 747 shift cycles
    slice check: PASS
    clock check: PASS
    utilization check: PASS
    spare check: PASS
    pin check: PASS (0 differences); reference 1560.12 x 1047.06 um ...; new 1560.12 x 1047.06 um ...
    view check: slow PASS
    view check: fast PASS
    view check: lef PASS
    equivalence points: PASS, 1 outputs and 1 registers differ, all listed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS khanka_dve: 30 passed; not applicable: lock, frozen, levels, faults

The bad copies of the spare and pin checks each failed as required, the equivalence checker proved the routed netlist equal to the RTL at ``test_mode`` 0 and 1 and the netlist equal to the 2.0 RTL, and told the broken copy apart at the listed points, and the built views equal the committed ones (sign-off's ``rebuilt`` check). The record check found every figure within 2% of run 28's, so the rebuild gives the figures of the README's 3.0 column. No locked copy stands beside the clone, so its lock check was not applicable; in the work tree it passed (run 28).

``signoff run signoff/khanka_dve.toml --release`` then ran in the same clone in 13.9 minutes and gave SIGNOFF PASS with nothing open, with the same checks not applicable. A release run leaves out the kit's extra DRC rules at this size; run 28 and the ``make signoff`` above ran them. **Release 3.0 is commit** ``6a69e1f``.

``.ci/run`` in a fresh clone of ``6a69e1f`` with an empty environment passed in 10.2 minutes, beside the ``make signoff`` above.
