set platform $::env(PLATFORM_DIR)
set signoff $::env(SIGNOFF_DIR)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set prefix [dict get {slow ss fast ff} $corner]
set extraction [dict get {slow SS fast FF} $corner]
suppress_msg 1212

proc require {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  return $file
}

# PARTITION CONSTRAINTS
# The partitions' own constraints hold clocks, port budgets, derates and the scan enable case only. An exception
# added there would have to be carried here with the instance prefix, so the run stops on one.
set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_case_analysis
  set_clock_groups create_generated_clock set_data_check set_clock_gating_check}
foreach partition $::env(PARTITIONS) {
  set stream [open [require $::env(ROOT)/constraints/$partition.sdc]]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^\s*(\w+)} $line -> command] && $command in $exceptions &&
        ![regexp {^\s*set_case_analysis 0 \[get_ports scan_en\]\s*$} $line]} {
      error "constraints/$partition.sdc:$number has an exception that the flat run does not carry: $line"
    }
  }
  close $stream
}

# CELL VIEWS
# The SRAM views are typical only and serve both corners.
set cell_libs [lsort [glob -nocomplain $::env(LIB_DIR)/${prefix}_*.lib]]
if {[llength $cell_libs] != 15} {
  error "expected 15 $prefix cell views in $::env(LIB_DIR), found [llength $cell_libs]"
}
foreach lib $cell_libs {
  read_liberty $lib
}
foreach macro $::env(MACROS) {
  read_liberty [require $platform/lib/NLDM/$macro.lib]
}

# NETLISTS
set levels [concat $::env(PARTITIONS) knn_top]
foreach level $levels {
  read_verilog [require $signoff/$level/layout/final.v]
}
if {![link_design -no_black_boxes knn_top]} {
  error "knn_top does not link, see the warnings above"
}

set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq ""} {
    lappend unlinked [get_full_name $instance]
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] instances have no cell view, first [lrange $unlinked 0 4]"
}

set copies {}
foreach partition $::env(PARTITIONS) {
  set found [get_cells -quiet -filter "ref_name == $partition" *]
  if {![llength $found]} {
    error "knn_top holds no instance of $partition"
  }
  foreach instance $found {
    if {![get_property $instance is_hierarchical]} {
      error "[get_full_name $instance] is not linked to the $partition netlist"
    }
    lappend copies [get_full_name $instance] $partition
  }
}

# PARASITICS
read_spef [require $signoff/knn_top/parasitics/$extraction.spef]
dict for {instance partition} $copies {
  read_spef -path $instance [require $signoff/$partition/parasitics/$extraction.spef]
}

# A driver without a net or without a load needs no parasitics. The clock tree's dummy loads and unused SRAM
# outputs are of that kind.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set unloaded 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {$section eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr unloaded
    continue
  }
  lappend missing "$section $name"
}
puts "${corner}_unannotated_nets [llength $missing]"
puts "${corner}_unloaded_drivers $unloaded"
if {[llength $missing]} {
  puts [join $missing \n]
  error "[llength $missing] loaded nets are not annotated in full"
}

# MODES
# The SRAM views are typical only, so their arcs carry twice the derate, as in each level's own run.
set figures [list "${corner}_unannotated_nets 0" "${corner}_unloaded_drivers $unloaded"]
set paths [open [file rootname $output].paths w]
# Each mode is read from a clean state, and the run stops if a path exception is in force in shift.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow mode_constraints.tcl]
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach mode {func shift} {
  read_mode $::env(ROOT)/constraints/knn_top.sdc $mode
  set_propagated_clock [all_clocks]
  set srams [get_lib_cells [lmap macro $::env(MACROS) { string cat */ $macro }]]
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams

  # Each partition holds its scan enable at 0 in func. Flat, that must come from the top's own case analysis.
  if {$mode eq "func"} {
    dict for {instance partition} $copies {
      set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/scan_en]]
      if {![llength $loads] || [lsort -unique [lmap pin $loads { sta::pin_sim_logic_value $pin }]] ne "0"} {
        error "$instance/scan_en is not held at 0 in func"
      }
    }
  }

  lappend figures "${mode}_${corner}_period_ps [format %.0f [get_property [get_clocks clk] period]]"
  lappend figures "${mode}_${corner}_wns_ps [format %.1f [worst_slack -max]]"
  lappend figures "${mode}_${corner}_tns_ps [format %.1f [total_negative_slack -max]]"
  lappend figures "${mode}_${corner}_hold_ps [format %.1f [worst_slack -min]]"
  lappend figures "${mode}_${corner}_hold_tns_ps [format %.1f [total_negative_slack -min]]"

  puts $paths "MODE $mode, CORNER $corner"
  with_output_to_variable report {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
  }
  puts $paths $report
}
close $paths

set stream [open $output w]
puts $stream [join $figures \n]
close $stream
puts [join $figures \n]

