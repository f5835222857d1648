source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_mode $root/constraints/$level.sdc func

# PARASITICS
read_extracted 6_final

# FUNC
read_mode $root/constraints/$level.sdc func
write_slack 6_report_func.timing
report_clock_skew > 6_report.paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> 6_report.paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> 6_report.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> 6_report.paths

# SHIFT
read_mode $root/constraints/$level.sdc shift
write_slack 6_report_shift.timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > 6_report_shift.paths

set report [open $::env(OUTPUT) w]
foreach mode {func shift} {
  set source [open 6_report_$mode.timing]
  foreach line [split [string trim [read $source]] \n] {
    puts $report "${mode}_$line"
  }
  close $source
}
close $report
