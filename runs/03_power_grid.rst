03 Power grid over the cell rows
================================

The grid had Metal5 straps over the SRAM column only. With the straps over the whole core in the rails' own grid, the grid generator refused the design: it takes each rail between two horizontal Metal5 straps for an unconnected channel, since horizontal Metal5 never crosses a horizontal Metal1 rail, and it found no layer to mend the channels with.

::

    [WARNING PDN-0178] Remaining channel (11.5200, 642.3800) - (1572.0000, 661.7200) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The Metal5 straps now form a grid of their own in the same voltage domain, each centred on a rail of its own net (2.0 um wide, 30.24 um pitch, VSS 3.78 um above VDD). The rails' stacks to TopMetal1 pass through the strap above them, and the straps join TopMetal1 at every crossing and the SRAMs' Metal4 pins through the macro grid. All 70 straps lie on a rail of their own net, and both nets pass the connectivity check.

The drop analysis, fed over the TopMetal1 straps, then failed at the 75.6 um strap pitch. The worst pins were in fold stage 0's multipliers near (520, 737) um, between two stacks of a rail. Halving the pitch cut the drop by about four times, as the square of the distance predicts.

================================ ========== ========== ======================
placed design, typical corner    VDD        VSS        TopMetal1 pitch
================================ ========== ========== ======================
before                           3.30%      4.01%      75.6 um
trial                            2.09%      1.96%      50.4 um
after                            1.29%      1.19%      37.8 um
================================ ========== ========== ======================

::

    VDD drop 15.53 mV 1.294 % of 1.20 V over 34182 pins, limit 3.0 % pass
    VSS drop 14.31 mV 1.192 % of 1.20 V over 34178 pins, limit 3.0 % pass

Unchecked: the drop is computed with the default switching activity, not the testbench's, and current density against the LEF's limits is not judged.
