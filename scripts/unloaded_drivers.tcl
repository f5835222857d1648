set platform $::env(PLATFORM_DIR)
set signoff $::env(SIGNOFF_DIR)
suppress_msg 1212

proc require {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  return $file
}

# DESIGN AT SS
# Read as flat timing reads it, so that the list is the one that its unloaded-driver count is taken from.
set cell_libs [lsort [glob -nocomplain $::env(LIB_DIR)/ss_*.lib]]
if {[llength $cell_libs] != 15} {
  error "expected 15 ss cell views in $::env(LIB_DIR), found [llength $cell_libs]"
}
foreach lib $cell_libs {
  read_liberty $lib
}
foreach macro $::env(MACROS) {
  read_liberty [require $platform/lib/NLDM/$macro.lib]
}
foreach level [concat $::env(PARTITIONS) knn_top] {
  read_verilog [require $signoff/$level/layout/final.v]
}
if {![link_design -no_black_boxes knn_top]} {
  error "knn_top does not link"
}
read_spef [require $signoff/knn_top/parasitics/SS.spef]
foreach partition $::env(PARTITIONS) {
  foreach instance [get_cells -filter "ref_name == $partition" *] {
    read_spef -path [get_full_name $instance] [require $signoff/$partition/parasitics/SS.spef]
  }
}

# UNLOADED DRIVERS
# One line a driver: pin, cell, net (- for none) and the pins and ports on the net.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set stream [open $::env(OUTPUT) w]
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section] || $line eq ""} {
    continue
  }
  if {$section eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
    error "unparsed line in the annotation report: $line"
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    error "$name is not a pin"
  }
  # A pin on no net gives NULL here, with a warning.
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "NULL"} {
    set net ""
  }
  set connections [expr {$net eq "" ? 0 :
    [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {$connections >= 2} {
    continue
  }
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  puts $stream "$name $cell [expr {$net eq "" ? "-" : [get_full_name $net]}] $connections"
}
close $stream
