source $::env(FLOW_DIR)/platform.tcl
set view [dict get {ss slow ff fast tt typical} $corner]
set out $::env(OUT)

# ROUTED PARTITIONS
# The top is timed against the partitions' routed views of the same corner.
foreach block $::env(BLOCKS) {
  read_liberty $::env(SOURCE)/$block/final/${block}_$view.lib
}
read_db $::env(INPUT)
source $platform/setRC.tcl

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${level}_$view.spef
read_spef $out/${level}_$view.spef

# CONSTRAINTS
# A timing view must not carry the input driving cell, which would count into every arc: every level's SDC leaves it
# out when timing_model is set. Port delays count from the built tree.
set ::clock_tree_built 1
set ::timing_model 1
set ::env(MODE) func
read_sdc $root/constraints/$level.sdc
write_sdc -no_timestamp ${level}_${view}_model.sdc
set written [open ${level}_${view}_model.sdc]
if {[string match *set_driving_cell* [read $written]]} {
  error "the constraints of the $view view still set a driving cell"
}
close $written

# VIEWS
write_timing_model -library_name ${level}_$view -cell_name $level $out/${level}_$view.lib
if {$corner eq "ss"} {
  write_partition_lef $out/$level.lef
}
