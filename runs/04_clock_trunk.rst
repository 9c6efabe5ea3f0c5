04 Clock trunk
==============

The first trunk was an H-tree of four levels over the core, fed by a spine from the south pin, whose sixteen taps each drove the sinks nearest them. Twelve taps had sinks. The tree builder was given the tap nets, the eleven gated clocks and ``cfg_clk`` to build on. It balanced each net alone: tap trees reached their registers 128 to 963 ps after the tap, and the fold stages' gated trees took 11 levels (about 900 ps) below their gates.

::

    [WARNING CTS-0928] By the timer the registers of clk lie 2039.7 ps apart, over all ways and edges, derates included.
    [INFO RSZ-0046] Found 1611 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The same H-tree with the whole clock left to the builder kept the held trunk cells but built its balanced tree beneath them, 2.36 to 2.58 ns deep with two levels and 2.78 to 3.00 ns with four, too close to or over the 2.7 ns limit. The trunk is now a spine only: a held root buffer at the pin and a held buffer at the core centre, on which every sink hangs. The builder balances everything below the centre, gated branches included, and repeats the spine with four inverters.

Each ``B_CLK`` got buffers until it was at most 0.1 ns ahead of its capture registers at nominal delay, five in all. Setup was repaired first, then the 1,131 nets of the stall path were held and hold was repaired.

::

    sram clock: bank 3 B_CLK 1.950 ns, capture registers 2.038 ns
    stall path: 1131 nets held from hold repair
    stall path: no delay cells

Post-tree reports, estimated wires (``cts_slack.txt``, ``cts_hold.txt``, ``cts_stall.txt``):

::

    worst slack max 0.184
    worst slack min 0.101        u_cache_ctrl.beat_data[62] -> u_tile_ram.u_bank1.u_macro (A_DIN)
    B_MEN setup slack 1.086 (bank 0) to 1.198 (bank 2), from u_tap_gen.lk_tile_x[1]
    B_MEN hold slack 0.420 (bank 3), from u_tap_gen.lk_valid

=============================== ================== ================== ============
after the tree                  H-tree, 16 taps    spine              limit
=============================== ================== ================== ============
builder's latency               0.13 to 0.96 ns    1.81 to 2.08 ns
                                a tap
skew by the timer               2.04 ns            0.51 ns            0.6 ns
setup WNS after repair          -0.020 ns          0.184 ns
hold WNS after repair           0.040 ns           0.101 ns
hold buffers                    2,292              202
=============================== ================== ================== ============

Unchecked: the H-tree runs were not routed. The spine's skew and insertion delay are measured on the routed design in *Sign-off of the routed block*.
