# MODE
# The mode comes from the session (func or shift).
if {![info exists MODE]} {
  set MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}
set period [dict get {func 938 shift 10000} $MODE]
set outside_max [dict get {func 375 shift 3000} $MODE]
set outside_min 0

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

# The query bank's view is typical only, so its arcs carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# BOUNDARY
# Timing views are written without the driving cell, which would otherwise count into every arc.
if {![info exists timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RESET
set_input_delay {*}$outside -max $outside_max [get_ports rst_n]
set_input_delay {*}$outside -min $outside_min [get_ports rst_n]

# INGRESS
set_input_delay {*}$outside -max $outside_max [get_ports {in_valid in_data[*] in_last}]
set_input_delay {*}$outside -min $outside_min [get_ports {in_valid in_data[*] in_last}]
set_output_delay {*}$outside -max $outside_max [get_ports in_ready]
set_output_delay {*}$outside -min $outside_min [get_ports in_ready]

# EGRESS
set_input_delay {*}$outside -max $outside_max [get_ports out_ready]
set_input_delay {*}$outside -min $outside_min [get_ports out_ready]
set_output_delay {*}$outside -max $outside_max [get_ports {out_valid out_data[*] out_last}]
set_output_delay {*}$outside -min $outside_min [get_ports {out_valid out_data[*] out_last}]

# SCAN
set scan_inputs [get_ports {scan_in[*]}]
if {$MODE eq "shift"} {
  set scan_inputs [get_ports {scan_en scan_in[*]}]
}
set_input_delay {*}$outside -max $outside_max $scan_inputs
set_input_delay {*}$outside -min $outside_min $scan_inputs

# A scan input reaches only the scan input of its chain's first flop, which the enable deselects in func, so its
# value is never captured there. The paths get a second cycle rather than none, which keeps those flops constrained.
# The testbench asserts that scan_en stays low in func.
if {$MODE eq "func"} {
  set_multicycle_path -setup 2 -from [get_ports {scan_in[*]}]
  set_multicycle_path -hold 1 -from [get_ports {scan_in[*]}]
}
set_output_delay {*}$outside -max $outside_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $outside_min [get_ports {scan_out[*]}]
