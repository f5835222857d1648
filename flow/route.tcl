source $::env(FLOW_DIR)/corners.tcl

# DETAILED ROUTE
detailed_route \
  -output_drc 6_3_route_drc.rpt \
  -output_maze 6_3_route_maze.log \
  -droute_end_iter 20 \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so this only confirms that nothing is reported.
check_antennas -report_file 6_3_route_antenna.rpt

set report [open 6_3_route.drc w]
puts $report "router_violations [detailed_route_num_drvs]"
close $report
report_design_area

write_db $::env(OUTPUT)
