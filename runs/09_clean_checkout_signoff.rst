09 Whole sign-off from a clean checkout
=======================================

``make signoff`` ran in a fresh clone with an empty ``HOME``. The first pass, on commit ``0dcc713``, rebuilt everything from the RTL to GDS and the hand-off views and passed every own check, then stopped before judging anything::

    SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

The bench's two rows moved into ``signoff/pending`` (commit ``f88c7a5``). After pulling that commit into the same clone, ``make signoff`` found every layout stage unchanged by content and skipped it, ran the own checks again and then the whole sign-off, which gave::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS khanka_dve: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals run 08's (setup +0.386 ns, hold +0.046 ns, 44.65 mW, 0 DRC markers), so the layout rebuilt from committed files is the one that run 08 judged, and the record check found the main figures within 2% of ``runs/signoff.csv``. The own checks gave the same results as on run 08's layout: hit latency 6 cycles, no unknown control output, eight intact chains, slice registers within 2.0 rows, ``clk`` insertion 1.755 to 2.293 ns and skew 0.538 ns, 52.9% at the floorplan.
