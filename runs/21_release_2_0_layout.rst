21 Release 2.0 layout, whole sign-off
=====================================

Run 20's layout missed the 32.5 mW goal by 0.24 mW, and most of its SRAM reads fetched a word that the bank's outputs already held. The RTL now keeps the last word read for each bank and skips a read of that word until the next fill beat into the bank (commit ``507f959``). The locked testbench passed all twelve runs in 33,310 cycles, and synthesis gave 26,414 logic cells and 391,493 um2.

The held-word compare reads the lookup word, whose nets also drive each bank's ``B_ADDR``. The stall-path search took those nets in and held them against hold repair, and the post-route ECO then stopped on a delay cell (``load_slew1755``, ``sg13g2_dlygate4sd1_1``) that the repair after global routing had sized into a net of the lookup word. Three changes followed (commit ``ea6acd2``): a net that drives an SRAM read address stays off the stall path, delay cells are kept out of the repair after global routing, and the ECO keeps them out of its slew and setup repair and holds the stall path's drivers while it repairs hold. With the addresses held, the ECO had ended at hold -0.460 ns; with them free it ended at +0.115 ns::

    eco: 1341 stall nets held
    eco: 1341 stall-net drivers held during hold repair
    eco: 767 cells added, 0 removed, 1429 nets rerouted
    stall path: 1341 nets, no delay cells

``make signoff-run SIGNOFF_FLAGS=--record`` ran the whole sign-off on the layout built from the files of commit ``3819a0d``, in 44 minutes, 35 of them in the DRC::

    PASS  slack        39 of 39 items passed, 401 s
    PASS  power        4 of 4 items passed, 790 s
    PASS  mutants      2 of 2 items passed, 807 s
            note: survivor 20 (all): rtl/resampler.sv:58: u_resampler.read_fy is never reset
            note: survivor 94 (control): rtl/cache_ctrl.sv:69: 'lk_fy != 4'd0' stuck at 1, in the logic of u_cache_ctrl.row_needed
            note: survivor 103 (control): rtl/cache_ctrl.sv:69: u_tap_gen.lk_y0_odd stuck at 0 in 'lk_y0_odd == 1'(parity)', in the logic of u_cache_ctrl.row_needed
    PASS  ir           2 of 2 items passed, 907 s
    PASS  drc          3 of 3 items passed, 2109 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS khanka_dve: 30 passed; not applicable: frozen, levels, faults, record

=============================== ============== ============== ===========
figure                          first 2.0      run 21         goal
=============================== ============== ============== ===========
power, typical corner           32.74 mW       26.97 mW       32.5 mW
workload energy                                6,509 nJ       7,843 nJ
workload length                                241,346.5 ns   241,347 ns
cycles, start event to last                    33,310         33,310
pixel
setup, slow corner              +0.635 ns      +0.416 ns      0
hold, fast corner               +0.122 ns      +0.114 ns      0
shift setup                                    +0.786 ns      0
static drop, VDD / VSS                         0.050% /       3%
                                               0.041%
=============================== ============== ============== ===========

The first two columns of setup and hold are the ECO's own figures for run 20 and sign-off's for run 21. Shift setup fell from +1.308 ns in 1.3 to +0.786 ns, since the scan enable now reaches the held word's registers and the new gates' subtrees.

=========================== ============ ============ ============
kind                        1.3 (run 18) first 2.0    run 21
=========================== ============ ============ ============
flip-flops                  20.95 mW     12.66 mW     12.89 mW
clock buffers and inverters 8.99 mW      5.48 mW      5.90 mW
SRAMs                       7.16 mW      6.74 mW      0.86 mW
other logic                 7.07 mW      7.68 mW      7.14 mW
clock gates                 0.07 mW      0.18 mW      0.17 mW
total                       44.24 mW     32.74 mW     26.97 mW
=========================== ============ ============ ============

=========================== ============ ============ ============
unit                        1.3 (run 18) first 2.0    run 21
=========================== ============ ============ ============
``u_cfg_regs``              6.296 mW     0.134 mW     0.150 mW
``u_cache_ctrl``            1.744 mW     0.321 mW     0.499 mW
``u_out_buf``               2.438 mW     1.753 mW     1.738 mW
``u_tile_ram`` with SRAMs   7.758 mW     7.333 mW     1.454 mW
``u_fold_unit``             12.269 mW    12.370 mW    12.372 mW
``u_resampler``             1.747 mW     1.676 mW     1.722 mW
clock tree                  8.988 mW     5.483 mW     5.904 mW
top-level cells             1.207 mW     1.879 mW     1.333 mW
=========================== ============ ============ ============

The banks are read 0.39 times per pixel, against 4.0 in 1.3 and 3.76 in the first 2.0 layout. The held word's 36 registers cost 0.18 mW in the cache controller.

The own checks passed on the same layout, in the order ``make signoff`` runs them::

    hit latency 6 cycles over 125 pixels, limit 7
    xcheck: 1743 clk and 622 cfg_clk samples, 0 unknown
    scan: PASS, 8 chains, 747 shift cycles
    slice check: PASS
    clock check: clk insertion 1.578 to 2.126 ns, skew 0.548 ns (limits 2.7 and 0.6)
    utilization check: placed 32247 cells 501235 um2 + macros 385067 um2, 56.29 %, +3.29 points over the plan (limit +5)
    spare check: 140 clusters; 982 of 982 spares and 280 of 280 ties found, 0 spares used; 33174 logic cells
    pin check: PASS (0 differences); reference 1583.64 x 1062.18 um (north 84, east 34, south 20, west 82, supply 2); new 1560.12 x 1047.06 um (north 84, east 34, south 20, west 82, supply 2)

The view check passed at both corners, and the five bad copies of the spare check and the seven of the pin check each failed. The equivalence checker proved the routed netlist equal to the RTL with ``test_mode`` at 0 and at 1, found the 2.0 netlist different from the 1.3 RTL at listed points only, and proved it equal to the 1.3 RTL with the two changes written in; its lines are in ``tools/logs/run21_equivalence.txt``. ``make read-check`` passed all twelve runs. Sign-off's utilization of the routed layout is 58.1% (design review, row S31). Not run here: the release run, and the rebuild of release 1.3 (run 22).
