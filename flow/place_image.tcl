# picture of the placed design
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $build/results/3_place.def
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -resolution 1.0 $build/reports/place.png

