02 Placement with two fold stages
=================================

The netlist of run 01 (two stages) was placed on the derived outline: cell area with scan flops 474,876 um2 plus 385,067 um2 of SRAM, over 0.53, gives a core of 1,560.96 x 1,039.50 um (3:2) in a die of 1,583.64 x 1,062.18 um. Scan flops were swapped in after the floorplan and eight chains stitched by location after global placement. Timing is at the slow corner with ideal clocks, 5% derates and 0.21 ns uncertainty.

============================================= ====== ============
path                                          placed after repair
============================================= ====== ============
worst setup slack                             -2.211 +0.598
total negative slack                          -68.06 0
worst hold slack                              -0.665 +0.115
stall, tag register to ``B_MEN`` (bank 0)     +1.160 +1.794
stall, tag register to fold clock-gate enable +2.209 +2.722
SRAM read, ``B_DOUT`` to capture register     +1.062 +1.062
============================================= ====== ============

Before repair the worst paths were in the last cycle of fold stage 1, where the 52-bit rounding sum was mapped as a slow chain with weak cells (a ``nor4_1`` driving 74 fF took 1.6 ns)::

    Startpoint: u_fold_unit.gen_stage[1].u_stage.partial_x_q[1]
    Endpoint:   u_fold_unit.gen_stage[1].u_stage.x_q[15]
    2    0.074    1.945    1.595    3.708 ^ ..._10003_/Y (sg13g2_nor4_1)
                                    -2.211   slack (VIOLATED)

Repair at placement upsized those cells and met every path, so no RTL change was needed: the placed design is within the 5% of the period (slack at least -0.36 ns) that the trial netlist needed.

The stall path starts at the tag registers, passes the 16:1 tag select, the 12-bit compare and the OR of the four banks, and ends at ``B_MEN`` of bank 0 with 1.8 ns to spare. The clock gates of the fold stages were placed about 190 um from the tags, not the 1.5 mm budgeted, so the stall net is short and the distance sits on the gated clock nets instead. The SRAM read path met its budget of about 1.0 ns: 5.54 ns clock-to-output with derate, 1 ps of wire and 0.335 ns of scan-flop setup.

Not judged here: propagated clocks, parasitics from routing, the fast corner.
