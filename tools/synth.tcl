# gatesyn script: gatesyn tools/synth.tcl OUTPUT_FOLDER, run from the project's root
set out [lindex $argv 0]
file mkdir $out
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

set_thread_count 4

# libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Only the plain reset flops may be mapped, since layout swaps each for its
# sg13g2_sdfrbpq twin. Clock gates come from the RTL alone.
set_dont_use {sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written, so that equivalence and the rtl check pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units stay apart in name only, for counts by unit
set_keep_hierarchy -all -across

set sources {}
foreach line [split [string trim [read [open rtl/files.f]]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
read_rtl -top khanka_dve {*}$sources
link_design khanka_dve

read_sdc -read_dir /opt/signoff constraints/khanka_dve_func.sdc

# At 6.734 ns the fold stages' products and the resampler's sums miss after
# placement by logic depth alone, with almost no wire on them. Synthesis gets
# 5% more late derate on cells than layout, and the high effort.
set_timing_derate -late 1.10 -cell_delay

synthesize -effort high -stages $out/stages
write_netlist -flat -paths $out/khanka_dve.v

# reports
report_cell_usage -flat > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -digits 3 > $out/timing.rpt
report_results > $out/results.rpt
