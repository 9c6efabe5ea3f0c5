# a delay cell on an SRAM read enable, for the stall check to fail on
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(FLOW_BUILD)/results/6_final.odb
set enable [get_pins u_tile_ram.u_bank0.u_macro/A_MEN]
[[ord::get_db_block] findNet [get_name [get_nets -of_objects $enable]]] setDoNotTouch 0
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $enable -buffer_name hold_perturbed -net_name hold_perturbed
global_connect
write_db $::env(PERTURB_DIR)/stall_delay_cell.odb
