13 Static drop at the chip's feed points
========================================

Sign-off fed each supply net over its block pins, which holds every TopMetal1 strap at the ideal supply along its whole length. The chip's TopMetal2 grid joins the straps only where it crosses them, so the drop of run 11 left out the straps between the crossings.

A chip grid was proposed from the kit's TopMetal2 and TopVia2 rules and the straps' pitch: horizontal straps 5.0 um wide, 37.8 um apart on each net, ``VSS`` from y = 20.79 um and ``VDD`` from y = 39.69 um, alternating 18.9 um apart. The integration notes, section Power, give the reasons. A new script, ``flow/feed_points.py``, reads both nets' TopMetal1 special wires from the routed DEF and writes one feed point for each crossing, on TopMetal1 at the strap's centre and the TopMetal2 strap's centre. It keeps a crossing only where the whole TopMetal2 strap lies within the strap's length, and it refuses a grid narrower than 2.0 um or with less than 2.0 um between straps. The sign-off configuration now carries its output as ``[power] sources``::

    python3 flow/feed_points.py --pitch 37.8 --width 5.0 --first VDD=39.69 --first VSS=20.79 build/flow/results/6_final.def
    VDD: 27 TopMetal2 straps from y = 39.69 to 1022.49 um, 41 TopMetal1 straps, 1107 crossings
    VSS: 28 TopMetal2 straps from y = 20.79 to 1041.39 um, 41 TopMetal1 straps, 1148 crossings

Sign-off's power and drop checks then ran on the routed layout of ``build/flow/results``, first with the configuration unchanged and then with the feed points (``--only power,ir -j 4``, each in its own output folder). The power was 44.22 mW both times. Lines from the second run::

    PASS  ir           2 of 2 items passed, 320 s
            pass drop/VDD: 0.042417 % (at most 3), 0.509 mV at clkbuf_0_u_fold_unit_gen_stage_1__u_stage__00001_ (391.661, 453.176)
            pass drop/VSS: 0.0385 % (at most 3), 0.462 mV at clkbuf_0_u_fold_unit_gen_stage_1__u_stage__00001_ (391.661, 450.106)
            note: static, with ideal supplies: VDD at the 1107 points of power.sources; VSS at the 1148 points of power.sources

============================== ==================== ====================
feed                           ``VDD``              ``VSS``
============================== ==================== ====================
block pins, before             0.0424%, 0.509 mV    0.0381%, 0.457 mV
crossings, after               0.0424%, 0.509 mV    0.0385%, 0.462 mV
one TopMetal2 strap per net    0.1376%, 1.651 mV    0.1279%, 1.535 mV
============================== ==================== ====================

The straps add almost nothing. Compared pin by pin, the largest rise was 4 uV on ``VDD`` and 5 uV on ``VSS``, and the worst points stayed at the root inverter of a clock tree in fold stage 1, before and after. A TopMetal1 strap is 9.5 mOhm/um (0.021 Ohm/sq over 2.2 um) and carries one 41st of 36.9 mA over about 1,040 um, or 0.86 uA/um. A uniformly loaded strap drops r i P^2 / 8 midway between feed points P apart, and r i L^2 / 2 at a free end L beyond the last one. That is 1.5 uV at the 37.8 um pitch and 3.5 uV at the longest free end of the grid (29 um on ``VDD``).

To see that sign-off uses the points and that the estimate holds, the last row of the table comes from a third run, on a copy of the configuration outside the repository that feeds each net at a single TopMetal2 strap across the middle (``VSS`` at y = 512.19 um and ``VDD`` at y = 531.09 um, 41 points each). The drop rose by 1.14 mV on ``VDD`` and moved to the clock trunk's buffers near the south end, at (555.317, 91.172) um on ``VDD`` and (561.004, 94.877) um on ``VSS``. The estimate for a 520 um free end is 1.12 mV. By the same estimate the straps add 0.05 mV only at about 110 um from a crossing, a pitch of about 220 um per net, so the block's drop does not limit the chip's pitch, and another offset at 37.8 um moves the drop by less than 0.01 mV. Neither of these was run.

The 3% budget is split as 0.10% for the block, a little over twice its drop, and 2.90% for the chip's grid from the pads to the TopMetal1 straps.

The script's refusals were tried once each and each stopped it with an error: a DEF cut off before its special nets, one without its units line, TopMetal1 straps too narrow for a TopVia2 cut, a width of 1.5 um, nets 3.2 um apart, a net with no straps and a grid that crosses nothing. Every feed point in the configuration lies on a TopMetal1 pin shape of its own net and on none of the other's, with the whole TopMetal2 strap inside the shape, as a separate reading of the DEF's pins showed.

Unchecked: the TopMetal2 grid is not drawn, so its DRC, the TopVia2 cuts and their resistance (2.2 Ohm per cut, about 37 uV at the mean current of a crossing), the current density of straps and cuts, and the chip's own drop are not analysed. The drop is static at the typical corner only, with glitch power left out. Nothing checks that the feed points match a later layout, so the script must be run again when the straps change.
