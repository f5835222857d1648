source $::env(FLOW_DIR)/platform.tcl
load_checkpoint
set block [ord::get_db_block]

# SETTINGS
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
source $::env(FLOW_DIR)/dont_use.tcl
set_dont_use $dont_use

# TIE CELLS
# Synthesis gives each module one tie cell of each kind, which at the top drives the tied-off inputs of two tiles.
foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$port] 0]
}

# PORT BUFFERS AND ELECTRICAL REPAIR
# Case analysis holds the scan enable in func, and both commands leave a constant net alone. The enable is freed
# for them, so that it gets its port buffer and its tree, and held again for the timing below.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
detailed_placement
# Mirroring runs on one thread. On eight its result changed from run to run (one tile placement gave two layouts in
# 13 runs), and on one thread it repeated.
set_thread_count 1
optimize_mirroring
set_thread_count $::env(THREADS)
check_placement -verbose

# TIMING AT SS
estimate_parasitics -placement
set report [open 5_place.timing w]
puts $report "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > 5_place.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> 5_place.paths
report_design_area

# SUPPLIES AND CHECKS
# Repair adds cells whose supply pins are on no net until the rules are applied again.
global_connect
source $::env(FLOW_DIR)/stage_checks.tcl

# PICTURE
save_image -resolution 0.25 -display_option {Layers/* false} -display_option {Instances/Physical/* false} 5_place.png

write_db $::env(OUTPUT)
