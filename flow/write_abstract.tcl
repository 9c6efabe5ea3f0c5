# abstract of the routed block for chip placement and routing
read_db $::env(FLOW_BUILD)/results/6_final.odb
write_abstract_lef $::env(VIEW_FILE)
