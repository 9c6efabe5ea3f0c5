Layout runs
===========

Slacks are in ns, the worst of the corners timed. Area is the cell area without fill, in um2.

=================================== =========== ========= ========= ========= ========== ===== =========
run                                 stage       WNS       TNS       hold      overflow   DRC   area
=================================== =========== ========= ========= ========= ========== ===== =========
01 First synthesis, two stages      netlist     n/a       n/a       n/a       n/a        n/a   413,331
02 Placement, before repair         placed      -2.211    -68.06    -0.665    n/a        n/a   474,876
02 Placement, after repair          placed      0.598     0         0.115     n/a        n/a   n/a
03 Power grid over the cell rows    placed      -2.273    -66.95    -0.664    n/a        n/a   508,571
04 Clock trunk, H-tree of 16 taps   tree        -0.020    -0.1      0.040     n/a        n/a   n/a
04 Clock trunk, spine               tree        0.184     0         0.101     n/a        n/a   n/a
05 Global route overflow, before    routed      n/a       n/a       n/a       4          0     n/a
05 Global route overflow, after     routed      n/a       n/a       n/a       0          0     n/a
06 Sign-off of the routed block     final       0.386     0         0.046     0          0     523,692
07 First whole sign-off             final       0.386     0         0.046     0          0     523,692
08 Whole sign-off, passing          final       0.386     0         0.046     0          0     523,692
09 Clean checkout, make signoff     final       0.386     0         0.046     0          0     523,692
10 Slices held, before the ECO      routed      0.103     0         0.051     0          0     n/a
10 Slices held, after the ECO       routed      0.369     0         0.112     0          0     n/a
11 Whole sign-off, changed lock     final       0.373     0         0.113     0          0     534,999
12 Release 1.0, clean checkout      final       0.373     0         0.113     0          0     534,999
13 Feed points at the crossings     final       n/a       n/a       n/a       n/a        n/a   534,999
14 Field-overrun ECO, whole run     final       0.373     0         0.113     0          0     535,226
15 Release 1.1, clean checkout      final       0.373     0         0.113     0          0     535,226
16 Spare cells, whole run           final       0.367     0         0.113     0          0     551,376
17 Release 1.2, clean checkout      final       0.367     0         0.113     0          0     551,376
18 Metal-only change, whole run     final       0.367     0         0.113     0          0     551,376
19 Release 1.3, clean checkout      final       0.367     0         0.113     0          0     551,376
20 First 2.0 layout, ECO            routed      0.635     0         0.122     0          n/a   n/a
21 Release 2.0 layout, whole run    final       0.416     0         0.114     0          0     529,790
22 Release 1.3, worktree rebuild    final       0.367     0         0.113     0          0     551,376
23 Release 2.0, clean checkout      final       0.416     0         0.114     0          0     529,790
24 2.0 RTL at 6.734 ns, ECO         routed      -0.134    -0.15     0.117     0          n/a   n/a
25 3.0 RTL at 6.734 ns, ECO         routed      0.475     0         0.114     0          n/a   n/a
26 3.0 whole run, stopped in DRC    final       n/a       n/a       n/a       0          n/a   n/a
27 Release 2.0, worktree rebuild    final       0.416     0         0.114     0          0     529,790
28 Release 3.0 layout, whole run    final       0.486     0         0.113     0          0     529,060
29 Release 3.0, clean checkout      final       0.486     0         0.113     0          0     529,060
30 Release 3.0, worktree rebuild    final       0.486     0         0.113     0          0     529,060
31 Release 4.0 layout, whole run    final       0.397     0         0.111     0          0     521,170
32 Release 4.0, clean checkout      final       0.397     0         0.111     0          0     521,170
33 Release 4.1 change, whole run    final       0.397     0         0.111     0          0     521,170
34 Release 4.1, clean checkout      final       0.397     0         0.111     0          0     521,170
35 Release 5.0, try G, subset       final       0.395     0         0.128     0          n/a   n/a
35 Release 5.0, try J, subset       final       0.340     0         0.113     0          n/a   n/a
36 Release 5.0 layout, whole run    final       0.340     0         0.113     0          0     522,141
37 Release 4.1, worktree rebuild    final       0.397     0         0.111     0          0     521,170
38 Release 5.0, clean checkout      final       0.340     0         0.113     0          0     522,141
39 Release 5.0 read copy, subset    final       0.387     0         0.117     0          n/a   n/a
39 Release 5.0 read copy, whole run final       0.404     0         0.075     0          0     534,996
40 Release 5.0, clean checkout      final       0.404     0         0.075     0          0     534,996
=================================== =========== ========= ========= ========= ========== ===== =========

Runs 02 and 03 are at the slow corner with ideal clocks; 02's area is the netlist's with scan flops, 03's the placed cells'. The tree figures are the repair's own after the tree, with estimated wires, at the slow and fast corners together. The final rows are the sign-off tool's, with extracted parasitics. Run 10's routed rows are the ECO stage's own timing, with both corners extracted from the routed database. Run 13 ran only the power and drop checks. Run 14 is the release 1.1 ECO on run 12's layout, judged by its own configuration, run 16 the release 1.2 spare-cell ECO on run 14's layout, and run 18 the release 1.3 metal-only change on run 16's layout. Run 20's row is the post-route ECO's own timing of the first 2.0 layout, and run 21 is the 2.0 layout, derived anew from its netlist. Run 22's row is the 1.3 configuration of its rebuild. From run 24 on the period is 6.734 ns. Runs 24 and 25 give the post-route ECO's own timing of the 2.0 RTL at the new period and of the last 3.0 layout; run 26 passed every check before the DRC and was stopped there, and its slacks were not kept. Run 31 is the first layout on the single-port SRAMs, in a die of 1,272,795 um2. Run 33 is the release 4.1 metal-only change on run 31's layout, judged by its own configuration, with the capture mode timed in both. Run 35's rows are sign-off's slack, electrical, clocks and power checks alone on tries G and J; tries I and J2 were judged the same way, and the other tries stopped at global routing. Run 36 is the 5.0 layout in the 2:1 die, and run 37 rebuilt 4.0 and 4.1 from their commit (the row is 4.1's). Run 38 is release 5.0 from a clean checkout. Run 39 is the 5.0 layout with the read copy, which replaces run 36's: its subset row is the layout with one gate for the held registers, judged by sign-off's slack, electrical, clocks and power checks, and the whole run is the layout with a gate per channel. Run 40 is that release from a clean checkout.
