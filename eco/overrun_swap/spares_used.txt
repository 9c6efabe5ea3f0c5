# spares that release 1.3 takes, with the net of each pin that it wires; their
# other pins, and every other spare, stay as eco/spare_cells/plan.txt has them
used spare_c064_00 sg13g2_inv_1 A=u_cfg_regs._2516_ Y=eco_swap_start_event
used spare_c064_03 sg13g2_nand2_1 A=eco_swap_start_event B=net133 Y=eco_swap_set_n
used spare_c064_05 sg13g2_nand3_1 A=eco_overrun_overrun_set_n B=eco_overrun_overrun_keep_n C=eco_swap_set_n Y=eco_swap_overrun_next
