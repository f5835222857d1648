source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_mode $root/constraints/$level.sdc func

# TIED SRAM PINS
# Placement gives every tied input its own tie cell, which put hundreds of tie cells in front of the register files'
# pin edges. Neighbouring pins of one constant now share a tie cell, four at most, because a register file's mask pin
# is 5 fF and a tie cell drives 46 fF.
set pins_per_tie 4
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set shared {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set tie [[$net getFirstOutput] getInst]
    set master [[$tie getMaster] getName]
    if {![string match TIE* $master]} {
      continue
    }
    if {[dict exists $shared $master] && [llength [[dict get $shared $master] getITerms]] <= $pins_per_tie} {
      $iterm disconnect
      $iterm connect [dict get $shared $master]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    } else {
      dict set shared $master $net
    }
  }
}

# GLOBAL ROUTE
set route_options [route_globally 6_2_grt_congestion.rpt]

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
write_slack 6_2_grt_before_repair.timing

# The scan enable is a constant in func, which repair leaves alone, so it is freed for the electrical repair. Slew gets
# a margin because extracted wires come out longer than the estimate. The delay cells are for hold repair only.
unset_case_analysis [get_ports scan_en]
set_dont_use $delay_cells
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup_margin 10 -hold_margin 10 -verbose

# Cells that repair added or moved are legalized, and only their nets are routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file 6_2_grt_congestion_repair.rpt {*}$route_options
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
write_slack 6_2_grt.timing
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > 6_2_grt.paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> 6_2_grt.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> 6_2_grt.paths
report_design_area

write_db $::env(OUTPUT)
