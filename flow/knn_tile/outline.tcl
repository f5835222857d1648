set utilization 0.54
source $::env(FLOW_DIR)/partition_outline.tcl
