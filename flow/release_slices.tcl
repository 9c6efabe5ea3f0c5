# slice registers may move again in legalization and repair
source $::env(FLOW_DIR)/slice_plan.tcl
source $::env(FLOW_DIR)/slice_index.tcl
set index [slice_instances]
foreach {name place dx dy} $slice_sites {
    [dict get $index $name] setPlacementStatus PLACED
}
