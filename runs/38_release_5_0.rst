38 Release 5.0
==============

A fresh clone of the repository, checked out at commit ``2514eff``, ran ``make signoff`` from 12:43 to 13:18 (34.6 minutes) with an otherwise empty environment (``PATH``, ``HOME``, ``PDK_ROOT``, ``FLOW_HOME`` and ``TMPDIR`` alone), and then the release run of sign-off, ``signoff run signoff/khanka_dve.toml --release``, from 13:18 to 13:31 (12.7 minutes). CI (``.ci/run``) ran beside it in a second fresh clone of the same commit and passed in 10.1 minutes.

``make signoff`` rebuilt 5.0 from synthesis to GDS with its post-route ECO and the hand-off views, ran every own check, the view check and the four equivalence targets, and the whole sign-off. Every step passed, and the sign-off gave::

    PASS  rebuilt      4 of 4 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS khanka_dve: 30 passed; not applicable: lock, frozen, levels, faults

The record check compared the figures of run 36 and found them all equal, and the final DEF is byte for byte the one of run 36. No locked copy stands beside a clone, so the lock check was not applicable there. The release run then gave::

    SIGNOFF PASS khanka_dve: 30 passed; not applicable: lock, frozen, levels, faults

with nothing open, since the configuration lists no pending item.

**Release 5.0 is commit** ``2514eff``. The commits after it are records and documents only.
