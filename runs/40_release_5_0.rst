40 Release 5.0 with the read copy
=================================

A fresh clone of the repository, checked out at commit ``cabf625``, ran ``make signoff`` from 00:53 to 01:29 (36.0 minutes) with an otherwise empty environment (``PATH``, ``HOME``, ``PDK_ROOT``, ``FLOW_HOME`` and ``TMPDIR`` alone), and then the release run of sign-off, ``signoff run signoff/khanka_dve.toml --release``, from 01:29 to 01:43 (13.8 minutes). CI (``.ci/run``) ran beside it in a second fresh clone of the same commit and passed in 9.8 minutes.

``make signoff`` rebuilt 5.0 from synthesis to GDS with its post-route ECO and the hand-off views, ran every own check, among them the plain-write runs and mutants and the scan-entry runs, the view check and the two equivalence targets, and the whole sign-off. Every step passed, and the sign-off gave::

    PASS  rebuilt      4 of 4 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS khanka_dve: 30 passed; not applicable: lock, frozen, levels, faults

The record check compared the figures of run 39 and found them all equal, and the final DEF is byte for byte the one of run 39. No locked copy stands beside a clone, so the lock check was not applicable there; run 39 passed it in the working tree. The release run then gave::

    SIGNOFF PASS khanka_dve: 30 passed; not applicable: lock, frozen, levels, faults

with nothing open, since the configuration lists no pending item.

**Release 5.0 is commit** ``cabf625``. It replaces the first 5.0 layout, commit ``2514eff`` (runs 36 and 38). The commits after it are records and documents only.
