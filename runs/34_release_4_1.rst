34 Release 4.1, clean checkout
==============================

A fresh clone of commit ``5f9f038`` ran ``make signoff`` with an otherwise empty environment (``PATH``, ``HOME``, ``PDK_ROOT``, ``FLOW_HOME`` and ``TMPDIR`` alone) from 06:37 to 07:44, 66.7 minutes on 15 cores. It rebuilt release 4.0 from synthesis to GDS, its views, own checks and equivalence runs, and its whole sign-off by 07:10. It then made the 4.1 change on that routed database, the 4.1 views and own checks, and the whole 4.1 sign-off. Both sign-offs compared their figures with the record of run 33::

    SIGNOFF PASS khanka_dve: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS khanka_dve_gate_test_enable: 31 passed; not applicable: lock, levels, faults

``PASS record 18 of 18 items passed`` stood in both. The clone has no locked copy beside it, so its lock checks had nothing to compare.

The 4.0 and 4.1 DEFs of the clone equal those of run 33 byte for byte, and the change's log repeats run 33's (12 nets, 3 pruned, 3 stubs, 1,060 neighbours held). Every own check of both releases passed, among them the layer comparison (``gds diff: PASS``, and its failing case with Metal4 left out), the four 4.1 equivalence runs with the 16 named points all listed, the ``scan_en`` bound (``sce: PASS`` on both layouts) and its failing case, the capture simulation (``capture: PASS, 403 loads``) with its two failing cases, and the fault simulation (86.23% and 85.54%) with its small cases.

``signoff run signoff/khanka_dve_gate_test_enable.toml --release`` then ran on the same build from 07:44 to 07:56 (11.8 minutes)::

    PASS  drc          3 of 3 items passed, 459 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS khanka_dve_gate_test_enable: 31 passed; not applicable: lock, levels, faults

with nothing open, since the project keeps no pending list. **Release 4.1 is commit ``5f9f038``.** CI, ``.ci/run`` in a fresh clone of ``c4cc97d`` (the run 33 record on top of it) with an empty environment, passed in 10.5 minutes.
