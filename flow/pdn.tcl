source $::env(FLOW_DIR)/platform.tcl
load_checkpoint

source $::env(FLOW_DIR)/$level/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
