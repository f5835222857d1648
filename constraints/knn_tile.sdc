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
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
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
# port buffer where another partition launches it.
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

# LOAD BUS
set load_bus [get_ports {load_valid load_addr[*] load_word[*] load_data[*]}]
set_input_delay {*}$outside -max $input_max $load_bus
set_input_delay {*}$outside -min $from_top_min $load_bus

# BROADCAST
set broadcast [get_ports {bcast_valid bcast_data[*] bcast_ctrl_*}]
set_input_delay {*}$outside -max $input_max $broadcast
set_input_delay {*}$outside -min $from_top_min $broadcast

# OWN FETCH
set_input_delay {*}$outside -max $input_max [get_ports {req_valid req_addr[*]}]
set_input_delay {*}$outside -min $from_partition_min [get_ports {req_valid req_addr[*]}]
set_output_delay {*}$outside -max $output_max [get_ports {row_valid row_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {row_valid row_data[*]}]

# FEEDTHROUGHS
set feedthrough_inputs [get_ports {ft_req_in_* ft_row_in_*}]
set feedthrough_outputs [get_ports {ft_req_out_* ft_row_out_*}]
set_input_delay {*}$outside -max $input_max $feedthrough_inputs
set_input_delay {*}$outside -min $from_partition_min $feedthrough_inputs
set_output_delay {*}$outside -max $output_max $feedthrough_outputs
set_output_delay {*}$outside -min 0 $feedthrough_outputs
