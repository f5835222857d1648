# MODE
# The mode comes from the session (func or shift).
if {![info exists MODE]} {
  set MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}
set period [dict get {func 938 shift 10000} $MODE]

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN ENABLE
# In func the enable is held low. In shift it is timed as an input, so capture and shift paths are both checked.
if {$MODE eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs carry twice the derate.
set srams [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# BOUNDARY
# Timing views are written without the driving cell, which would otherwise count into every arc.
if {![info exists timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# BUDGETS
# Inputs arrive by input_max and outputs are due output_max before the edge, from the mean clock arrival. The
# earliest input is the launching register's clock-to-output at FF, less the offset allowed to its clock, plus the
# port buffer where a tile launches it.
set input_max [dict get {func 300 shift 6000} $MODE]
set output_max [dict get {func 640 shift 6000} $MODE]
set from_top_min 11
set from_partition_min 20

# RESET AND SCAN
set control [get_ports {rst_n scan_in[*]}]
if {$MODE eq "shift"} {
  set control [get_ports {rst_n scan_en scan_in[*]}]
}
set_input_delay {*}$outside -max $input_max $control
set_input_delay {*}$outside -min $from_top_min $control
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# SEQUENCER
set sequencer_inputs [get_ports {seq_block_valid seq_block_count[*] seq_block_k[*] seq_block_empty seq_ready}]
set sequencer_outputs [get_ports {seq_drained seq_block_done}]
set_input_delay {*}$outside -max $input_max $sequencer_inputs
set_input_delay {*}$outside -min $from_top_min $sequencer_inputs
set_output_delay {*}$outside -max $output_max $sequencer_outputs
set_output_delay {*}$outside -min 0 $sequencer_outputs

# ROW FETCH
set requests [get_ports {req*_valid req*_addr[*]}]
set rows [get_ports {row*_valid row*_data[*]}]
set_output_delay {*}$outside -max $output_max $requests
set_output_delay {*}$outside -min 0 $requests
set_input_delay {*}$outside -max $input_max $rows
set_input_delay {*}$outside -min $from_partition_min $rows

# EGRESS
set_input_delay {*}$outside -max $input_max [get_ports eg_ready]
set_input_delay {*}$outside -min $from_top_min [get_ports eg_ready]
set_output_delay {*}$outside -max $output_max [get_ports {eg_valid eg_data[*] eg_last}]
set_output_delay {*}$outside -min 0 [get_ports {eg_valid eg_data[*] eg_last}]
