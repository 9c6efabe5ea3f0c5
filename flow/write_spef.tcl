# parasitics of the routed block at one corner
# The kit's extraction rules hold one, nominal model. The slow corner takes its
# resistance and capacitance 12% higher and the fast corner 12% lower, the
# scaling that sign-off states for its own corners.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(SPEF_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set scale [dict get {slow 1.12 fast 0.88} $::env(SPEF_CORNER)]
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $::env(SPEF_FILE)
