read_db $::env(ECO_OUTPUT_DB)
source $::env(FLOW_DIR)/eco_timing.tcl
eco_load_timing $::env(ECO_SLOW_SPEF) $::env(ECO_FAST_SPEF)
eco_report $::env(REPORTS_DIR)/eco_after.txt "after the ECO, extracted parasitics"
