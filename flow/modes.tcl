set ::clock_tree_built 1
read_mode $root/constraints/$level.sdc func

# MODES
proc mode {name} {
  global root level
  read_mode $root/constraints/$level.sdc $name
}

# The SDC is read again for each mode, which also clears the worst slack that a session keeps, since that was
# stale after cells were swapped.
proc reports {name} {
  mode shift
  write_slack ${name}_shift.timing
  mode func
  write_slack ${name}.timing
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $name.paths
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $name.paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $name.paths
}
