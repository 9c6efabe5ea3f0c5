28 Whole sign-off of the 3.0 layout
===================================

``make signoff SIGNOFF_FLAGS=--record`` at commit ``ca0b352``, from 22:07 to 22:50 (43 minutes), rebuilt the layout (the fourth of run 25, the same DEF byte for byte), the hand-off views, every own check, the view check and the equivalence runs, then ran the whole sign-off and wrote its figures to ``runs/signoff.csv``::

    latency: clk period 6.7340 ns
    hit latency 6 cycles over 125 pixels, limit 7
    xcheck: 1724 clk and 580 cfg_clk samples, 0 unknown
    x_weight_top: PASS, bank 0 (and banks 1 to 3)
    test=workload                        reads: PASS, 16384 lookups, 6394 reads, 55174 reads skipped
    reads_top_bit                        reads: PASS, 24 lookups, 96 reads, 0 reads skipped
    write_alone_at_5: caught: ... out_buf.sv:95: ... immediate assertion failed (and the other two)
    scan: PASS, 8 chains, 747 shift cycles
    clock check: clk insertion 1.672 to 2.127 ns, skew 0.455 ns (limits 2.7 and 0.6)
    clock check: PASS
    utilization check: floorplan 27042 cells 449567 um2 + macros 385067 um2, 53.01 % (plan 53 %)
    utilization check: placed 32034 cells 502181 um2 + macros 385067 um2, 56.35 %, +3.35 points over the plan (limit +5)
    spare check: 134 clusters; 936 of 936 spares and 268 of 268 ties found, 0 spares used; 32881 logic cells
    pin check: PASS (0 differences); reference 1560.12 x 1047.06 um ...; new 1560.12 x 1047.06 um ...
    view check: slow PASS / fast PASS / lef PASS
    equivalence points: PASS, 1 outputs and 1 registers differ, all listed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS khanka_dve: 30 passed; not applicable: frozen, levels, faults, record

The equivalence verdicts are in ``tools/logs/run28_equivalence.txt``. The bad copies of the spare and pin checks each failed as required, the largest distance from a logic cell to a spare of each kit cell was 140.0 um, and the slices lay at their sites.

=============================================== ===============================================
figure                                          result
=============================================== ===============================================
setup, slow corner, functional                  +0.486 ns (``u_resampler.horizontal_odd[27]`` from ``weight_even_column``)
hold, fast corner                               +0.113 ns
shift setup and hold, slow and fast             +1.011 ns, +0.113 ns
``B_MEN`` setup, slow                           +0.831 ns
``B_MEN`` hold, fast                            +0.280 ns (bank 3, from ``almost_full``)
SRAM address hold, fast                         +0.169 ns (``B_ADDR[0]`` of bank 3)
SRAM read into the capture registers, slow      +0.578 ns
clock latency and skew (sign-off)               1.909 ns, 0.193 ns
power, typical corner                           28.48 mW (goal 28.98)
workload energy and length                      6,478 nJ (goal 6,590), 227,444.717 ns (goal 227,445)
cycles                                          33,310, 0.4919 pixels per cycle, hits at 1.0
drop                                            0.0433% on ``VDD`` (0.520 mV), 0.0323% on ``VSS``
DRC, LVS                                        0 markers of 862 rules, LVS clean
coverage                                        100% of 662 lines and of 221 branches
mutants                                         28 of 30 (93.3%), 17 of 20 in control (85%)
cells                                           26,270 at synthesis (27,002 with buffers and ties)
routed utilization (sign-off)                   58.06%
=============================================== ===============================================

The five surviving mutants are those of run 26; the verification document lists them. The lock check passed in the work tree. The record was written, not compared, since the figures changed from 2.0's.
