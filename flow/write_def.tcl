read_db $::env(FLOW_BUILD)/results/$::env(DEF_STAGE).odb
write_def $::env(FLOW_BUILD)/results/$::env(DEF_STAGE).def
