Integration notes
=================

``khanka_dve`` is delivered as a hardened block for the chip's two DVE channels, one instance each. It is a flat level with its own power grid up to TopMetal1, signal routing on Metal1 to Metal5, and every pin on the block edge given in the interface document. TopMetal2 above the block is free for the chip.

Views
-----

``make handoff`` writes the views into ``build/handoff/``:

=============================== ====================================================================
view                            use
=============================== ====================================================================
``khanka_dve.gds``              layout, with the SRAM and standard-cell layouts merged
``khanka_dve.lef``              abstract for chip placement and routing
``khanka_dve.v``                routed netlist with scan chains and clock tree
``khanka_dve_slow.lib``         timing view at slow_1p08V_125C
``khanka_dve_fast.lib``         timing view at fast_1p32V_m40C
``khanka_dve.spef``             parasitics of the routed block at the slow corner
``khanka_dve_func.sdc``         block constraints, functional mode
``khanka_dve_shift.sdc``        block constraints, scan shift
``slice_plan.tcl``              the sites of the fold-stage and resampler slice registers
=============================== ====================================================================

Each timing view is written in a session with that corner alone, so the fast view carries the fast clock-to-output times. The SPEF is extracted with the kit's rules scaled up by 11% for the slow corner, as sign-off takes it.

Clocks
------

``clk`` enters at the centre of the south edge and must be 140 MHz; ``cfg_clk`` is 50 MHz and asynchronous to it. The insertion delay from each clock pin to the block's registers and SRAM clock pins is at most 2.7 ns at the slow corner, which is what the frame store and the keyer are balanced against. Both clocks must run while either reset is asserted, and both run at 25 MHz during scan shift.

Resets
------

``rst_n`` and ``cfg_rst_n`` may be asserted at any time, asynchronously, and must be released cleanly with respect to nothing in particular, since each is synchronized inside the block. Their minimum lengths are 4 ``clk`` cycles and 3 ``cfg_clk`` cycles. The frame store must abandon the returns of any outstanding tile request while ``rst_n`` is asserted: the fill port carries no request identifier, and a beat returned after the reset would be taken as part of the next fill. The register-port host must treat a transfer interrupted by ``cfg_rst_n`` as lost and repeat it if needed; the interface document lists the possible outcomes.

Port environment
----------------

The budgets below are the time outside the block, counted from the mean clock arrival at the block's registers. Minimum input and output delays are 0. Each input is driven by ``sg13g2_buf_4`` or stronger, and each output drives at most 20 fF.

============================== ================= =========================
interface                      clock             input and output delay
============================== ================= =========================
``fs_*``                       ``clk``           3.9 ns
``px_*``                       ``clk``           2.9 ns
``field_start``                ``clk``           2.9 ns (input)
``cfg_*``                      ``cfg_clk``       9 ns
``scan_*``, ``test_mode``      shift clocks      10 ns in shift mode
============================== ================= =========================

``test_mode`` and ``scan_en`` must be tied to 0 in functional operation.

Power
-----

The block's supplies ``VDD`` and ``VSS`` are vertical TopMetal1 straps at a 37.8 um pitch (41 pin shapes each), which the chip's TopMetal2 grid connects to. Fed at those straps, the block's own static drop is 0.043% of the supply at the workload's power of 44.7 mW (typical corner, whole sign-off run 08), and 0.80% at the analysis tool's default activity. The chip's grid down to the straps may therefore take the rest of the 3% budget, less that share.
