20 Power of release 1.3 and the first 2.0 layout
================================================

Release 2.0 must bring the workload's power from 44.24 mW (run 18) to at most 32.5 mW, with the function of 1.3. ``flow/power_table.py`` summed run 18's per-instance power by unit and kind and gave every flip-flop its clock, and ``flow/activity_groups.py`` took a simulation of the workload on the 1.3 RTL (the locked testbench, ``+test=workload``, 33,755 ``clk`` edges after reset and 16,384 pixels) and gave each register the share of edges on which its clock runs and on which any of its bits changes. The tables are in the physical design document, section Power. The configuration registers (1,037 flops on the free-running clock, 6.30 mW) changed on fewer than 0.01% of the edges, the tags on 0.02%, the beat register held a valid beat on 0.66%, and each of the eight output entries was clocked on every edge. Every bank was read on every pixel, 4.0 reads per pixel, of which 3.76 had a non-zero weight.

The first RTL of 2.0 gated the configuration registers, the tags, the beat register and the output entries, and read a bank only where its weight is not zero. Synthesis gave 26,252 cells and 388,345 um2 against 29,373 and 413,331 um2, and the locked testbench passed all twelve runs in 33,310 cycles. The flow derived the outline again (core 1,536.00 x 1,020.60 um) and placed the spares after global placement. Its first layout failed the floorplan check on 70 spare flip-flops outside the chains, which the check now leaves out when their clock is on a low tie, and then the pin check on 30 pins out of order along the south edge, since the pin placer chose its own order. The pins are now placed by query in the order of the 1.3 LEF, centred in each interface's window. The post-route ECO then ended at setup +0.635 ns and hold +0.122 ns.

``signoff run --only power,ir,goals`` on that layout::

    PASS  power        4 of 4 items passed, 396 s

=========================== ============ ============
kind                        1.3 (run 18) first 2.0
=========================== ============ ============
flip-flops                  20.95 mW     12.66 mW
clock buffers and inverters 8.99 mW      5.48 mW
SRAMs                       7.16 mW      6.74 mW
other logic                 7.07 mW      7.68 mW
clock gates                 0.07 mW      0.18 mW
total                       44.24 mW     32.74 mW
=========================== ============ ============

=========================== ============ ============
unit                        1.3 (run 18) first 2.0
=========================== ============ ============
``u_cfg_regs``              6.296 mW     0.134 mW
``u_cache_ctrl``            1.744 mW     0.321 mW
``u_out_buf``               2.438 mW     1.753 mW
``u_tile_ram`` with SRAMs   7.758 mW     7.333 mW
``u_fold_unit``             12.269 mW    12.370 mW
clock tree                  8.988 mW     5.483 mW
top-level cells             1.207 mW     1.879 mW
=========================== ============ ============

32.74 mW missed the 32.5 mW goal by 0.24 mW, and the SRAMs were now the largest part left outside the fold unit. The lookup word changes on only 24% of the edges while pixels pass on 49%, so most reads fetched the word that a bank's outputs already held, and an SRAM holds its outputs until its next read. The next RTL skips such a read (run 21). The goals on energy, length and cycles were not judged here, and nothing else of sign-off was run.
