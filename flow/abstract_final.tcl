source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/views.tcl
read_db $::env(INPUT)
set view [dict get {ss slow ff fast tt typical} $corner]

# CONSTRAINTS
# The view is written without the input driving cell, which would otherwise count into every arc. Port delays count
# from the mean arrival of the built tree.
set ::timing_model 1
set ::clock_tree_built 1
set ::env(MODE) func
read_sdc $root/constraints/$level.sdc
source $platform/setRC.tcl

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef ${level}_$view.spef
read_spef ${level}_$view.spef

# VIEWS
write_timing_model -library_name ${level}_$view -cell_name $level ${level}_$view.lib
write_input_limits ${level}_$view.lib
if {$corner eq "ss"} {
  write_partition_lef $level.lef
}

# CLOCK LATENCY
# The mean arrival at the block's registers, which the top's tree allows for at the clock pin.
set total 0.0
set count 0
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  dict for {scene seconds} $corners {
    set total [expr {$total + $seconds}]
    incr count
  }
}
if {$count == 0} {
  error "no register clock arrivals in $level"
}
set report [open ${level}_$view.latency w]
puts $report "mean_arrival_ps [format %.1f [expr {1e12 * $total / $count}]]"
puts $report "registers $count"
close $report
