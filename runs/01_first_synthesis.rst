01 First synthesis and the number of fold stages
================================================

The whole RTL was synthesized with the functional constraints, registers kept by name and every flop mapped to the reset flop that layout swaps for its scan twin. Cells are counted by unit without buffers and ties (``flow/cell_counts.py``).

With three fold stages the design came to 37,484 cells, of which the fold ring was 24,548 (about 8,200 a stage against the 5,500 planned). With two it came to 29,373:

============== ============ ============
unit           3 stages     2 stages
============== ============ ============
u_fold_unit    24,548       16,600
u_cfg_regs     3,271        3,259
u_out_buf      2,498        2,516
u_resampler    1,991        1,948
u_addr_gen     1,552        1,503
u_cache_ctrl   932          919
u_tap_gen      831          833
u_cfg_port     733          728
u_tile_ram     125          125
(top)          997          936
total          37,484       29,373
============== ============ ============

Two stages are nearest the planned 30,000, so ``FOLD_STAGES`` is 2. A four-step program then takes two passes with either count, so the workload's rate is unchanged; the hit run uses a two-step program. The fold stage is larger than planned because each of its six multipliers is a full signed array at the slow corner's speed and every stage carries its coefficients (64 bits) and coordinates (32 bits) through four registers.

The synthesis estimate with three stages left 0.05 ns at 7.14 ns. Synthesis trades spare time for area down to that margin, so placement relies on the flow's repair; see run 02.
