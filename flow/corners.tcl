set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set root $::env(ROOT)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# The RVT FF views miss some XOR arcs of the SS views, and each SRAM view is read once for both corners.
suppress_message STA 1111
suppress_message STA 1140

# TIMING VIEWS
# From the clock tree on, setup and hold are repaired at SS and FF in one session. The SRAM views are typical only
# and serve both corners.
define_corners slow fast
foreach {corner prefix} {slow ss fast ff} {
  foreach lib [lsort [glob $::env(LIB_DIR)/${prefix}_*.lib]] {
    read_liberty -corner $corner $lib
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  foreach partition $::env(PARTITIONS) {
    read_liberty -corner $corner $root/build/$partition/final/${partition}_$corner.lib
  }
}

# CHECKPOINT
read_db $::env(INPUT)
if {![info exists ::MODE]} {
  set ::MODE func
}
source $::env(FLOW_DIR)/mode_constraints.tcl
read_mode $root/constraints/$level.sdc $::MODE
source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops grid analysis. Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

set block [ord::get_db_block]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
source $::env(FLOW_DIR)/dont_use.tcl
set_dont_use $dont_use

# The platform's *xp* pattern also bars the delay cells, without which hold repair ran out of buffers.
set delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $delay_cells

# The clock wire estimate of the platform (51 ohm/um) is well above M5, where the tree is routed.
set_wire_rc -clock -layer M5

proc write_slack {file} {
  set report [open $file w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report "${corner}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]"
    puts $report "${corner}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]"
    puts $report "${corner}_hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]"
  }
  close $report
}

# GLOBAL ROUTE
# A level may add its own steps and set route_options in a script of its own. Returns the options, which a later
# incremental route needs too.
proc route_globally {report} {
  global level block
  set route_options {}
  if {[file exists $::env(FLOW_DIR)/$level/global_route.tcl]} {
    source $::env(FLOW_DIR)/$level/global_route.tcl
  }
  set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
  pin_access
  global_route -congestion_report_file $report -verbose {*}$route_options
  return $route_options
}

# EXTRACTED PARASITICS
# The kit has one set of extraction rules. Each corner reads the SPEF on its own, which matched sign-off's hold at FF.
proc read_extracted {name} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $name.spef
  }
}

# Extraction rewrites the session's wires and drops the router's patches, so a database that is still to be routed
# is extracted by a session of its own, and this one reads the SPEF.
proc read_extracted_apart {name database} {
  global platform
  set script [open ${name}_rcx.tcl w]
  puts $script "read_db [list $database]"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file [list $platform/rcx_patterns.rules]"
  puts $script "write_spef [list $name.spef]"
  close $script
  exec openroad -no_init -exit -threads $::env(THREADS) -log ${name}_rcx.log ${name}_rcx.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $name.spef
  }
}
