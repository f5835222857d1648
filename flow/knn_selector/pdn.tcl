source $::env(FLOW_DIR)/partition_pdn.tcl
