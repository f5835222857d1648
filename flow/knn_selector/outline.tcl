set utilization 0.52
source $::env(FLOW_DIR)/partition_outline.tcl
