# MODE CONSTRAINTS
# read_sdc adds to what a session holds, so the func multicycle from scan_in would stay in force in shift and
# judge those paths against two periods. Each mode is therefore read from a clean state: the previous mode's case
# analysis, port delays and path exceptions are removed first, and the session stops if an exception survives that.
proc path_exceptions {} {
  close [file tempfile file mode_constraints.sdc]
  write_sdc -no_timestamp $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  file delete $file
  regsub -all {\\\n\s*} $text { } text
  return [regexp -all -inline -line {^(?:set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\M.*$} $text]
}

proc read_mode {sdc name} {
  unset_case_analysis [get_ports scan_en]
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  foreach check {-setup -hold} {
    foreach {side points} [list -from [all_inputs] -from [all_registers] -from [all_clocks] \
        -to [all_outputs] -to [all_registers] -to [all_clocks]] {
      if {[llength $points]} {
        unset_path_exceptions $check $side $points
      }
    }
  }
  set held [path_exceptions]
  if {[llength $held]} {
    error "[llength $held] path exceptions are still in force before mode $name is read: [lindex $held 0]"
  }

  set ::MODE $name
  read_sdc $sdc

  # The constraints declare exceptions in func only.
  if {$name eq "shift"} {
    set held [path_exceptions]
    if {[llength $held]} {
      error "[llength $held] path exceptions are in force in shift: [lindex $held 0]"
    }
  }
}
