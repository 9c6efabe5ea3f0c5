24 The 2.0 RTL at 6.734 ns
==========================

Release 3.0 closes the 2.0 function at 148.5 MHz (6.734 ns). Before any change to the RTL, the 2.0 RTL went through the whole flow with only the period changed: synthesis, floorplan, placement, tree, global and detailed routing and the post-route ECO (``make final FLOW_BUILD=build/flow_base30`` at commit ``baff2f9``). ``flow/path_classes.tcl`` then listed, at each stage, every setup endpoint of ``clk`` in the functional mode with less than 0.1 ns of slack, one worst path each, at the slow corner, and ``flow/path_classes.py`` sorted them into classes by start and end register group. The table joins the classes into families and gives the failing endpoints and the worst slack in ns.

================================ ============= ============= ============= ============
family                           placed        tree          global route  routed
================================ ============= ============= ============= ============
resampler horizontal sum         45, -1.457    11, -0.367    8, -0.211     0
fold products                    30, -0.678    21, -0.368    9, -0.118     3, -0.037
resampler vertical sum           125, -0.616   12, -0.017    0             0
fold distance and reflection     43, -0.457    29, -0.267    1, -0.002     0
stall to ``B_MEN``               4, -0.396     1, -0.085     0             0
lookup to cache registers        32, -0.231    0             0             0
address generator                2, -0.234     0             0             0
tap word                         8, -0.024     0             0             0
all                              289, -1.457   74, -0.368    18, -0.211    3, -0.037
================================ ============= ============= ============= ============

Placed slacks are taken with the placement's wire estimates and an ideal clock, after the placement's own repair. The tree column has the propagated tree and the same estimates, global route the router's estimates, and routed the extracted SPEF of the final database. The post-route ECO's own extraction read -0.379 ns before it (``u_resampler.horizontal_even``) and -0.134 ns after it (``u_fold_unit`` stage 0 ``product_ax_q``, two endpoints, -0.145 ns in all). Hold after the ECO was +0.117 ns.

What the paths show:

- Resampler horizontal sum, ``weight_even_column`` to ``horizontal_even`` and ``horizontal_odd``: 29 to 30 levels with 3 to 5% wire. The weight register is compared with 0 and 16, and the compare masks 120 bank bits in front of the 5 x 11 product and the sum, so the weight fans out to the masks and to six products before any data moves.
- Fold products, ``entry_x_q``, ``entry_y_q``, ``x_q`` and ``y_q`` to ``product_ax_q`` and ``product_by_q``: the recirculation choice and one 16 x 16 product, 25 to 31 levels with 0 to 2% wire. Fold distance and reflection, the 33-bit sum into ``distance_q``, its products into ``partial_*_q`` and the reflection into ``x_q`` and ``y_q``, are of the same kind. Nothing in their wire or their cells stands out: they are logic depth alone.
- Resampler vertical sum, ``horizontal_*`` and ``weight_even_row`` to the output entries: the same structure as the horizontal sum with the data first. It closes after the tree.
- Stall, ``u_tap_gen.lk_tile_y`` through the tag select and compare to ``B_MEN``: 18 to 19 levels. The read enable of each bank hangs on the global ``pipe_en``, whose tree reaches every pipeline gate, and the held word's nine registers of each bank load from the same enable. It closes after the tree with the repair's buffering, but with almost no margin at ``B_MEN`` of bank 0.
- Lookup to cache registers: the same compare into ``fs_req_tile_*``, ``last_word`` and ``u_out_buf.almost_full``. The almost-full flag loads from the next occupancy, which waits for ``pipe_en``.
- The floorplan check failed on one fault: ``scan_en`` no longer fed a buffer tree, because timing repair had put two ``sg13g2_inv_8`` on the port's net. The layout's timing leaves ``scan_en`` free at the functional period.

The other clocks and modes were not judged in this run. The classes decide the RTL changes of 3.0 (physical design document, section Timing at 148.5 MHz).

``signoff run --only power`` on this layout (``-D layout=build/flow_base30/results``) ran the testbench's workload on the routed netlist at 6.734 ns: 227,444.717 ns, 6,503 nJ and 28.59 mW at the typical corner. That length bounds the workload of 3.0 (goal ``workload_ns``), since 3.0 keeps the cycles of 2.0.
