source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/views.tcl
read_db $::env(INPUT)
set view [dict get {ss slow ff fast tt typical} $corner]

# CONSTRAINTS
# The view is written without the input driving cell, which would otherwise count into every arc.
set ::timing_model 1
set ::env(MODE) func
read_sdc $root/constraints/$level.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ${level}_$view -cell_name $level ${level}_$view.lib
write_input_limits ${level}_$view.lib
if {$corner eq "ss"} {
  write_partition_lef $level.lef
}
