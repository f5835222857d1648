source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_sdc $root/constraints/$level.sdc

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef 6_4_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner 6_4_eco_before.spef
}
write_slack 6_4_eco_before.timing
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > 6_4_eco_before.paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> 6_4_eco_before.paths

# PLACEMENT BEFORE THE CHANGE
proc placement {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $found
}
set before [placement]

# REPAIR
# Margins are those of sign-off's own extraction, plus a few ps for the wires that the change moves.
set hold_margin 5
global_route -start_incremental

# Hold repair at the clock tree put chains of the largest delay cells on some port paths, which then miss setup with
# routed wires. Each delay cell on a failing setup path becomes the smallest one, and hold repair below adds back
# what hold still needs.
set smallest {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max 5] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[sta::Pin_is_top_level_port $pin]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^HB[234]xp67_ASAP7_75t_(\w+)$} $master -> vt]} {
      dict set smallest [get_full_name $cell] HB1xp67_ASAP7_75t_$vt
    }
  }
}
dict for {name master} $smallest {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}
puts "delay cells made smallest: [dict size $smallest]"
repair_timing -setup -hold -setup_margin 5 -hold_margin $hold_margin -verbose

# Repair leaves a register that an input port drives directly, so it gets a delay cell in front of its D pin.
set index 0
foreach path [find_timing_paths -path_delay min -group_path_count 500 -slack_max $hold_margin] {
  set endpoint [get_property $path endpoint]
  set start [get_property $path startpoint]
  if {![sta::Pin_is_top_level_port $start]} {
    continue
  }
  lassign [[sta::sta_to_db_pin $endpoint] getAvgXY] found x y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins $endpoint \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name port_hold_$index -net_name port_hold_net_$index
  incr index
}
puts "port hold cells: $index"

# LEGALIZATION
# Cells that the change did not touch are held in place, so that only new and resized cells move.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]] \
    && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# REROUTE
# Every net on a new, moved or resized cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# Nets that the router left in a violation lose their wires too, so that it starts them afresh.
if {[file exists 6_3_route_drc.rpt]} {
  set source [open 6_3_route_drc.rpt]
  foreach line [split [read $source] \n] {
    if {![string match *srcs:* $line]} {
      continue
    }
    foreach token [regexp -all -inline {net:\S+} $line] {
      set net [$block findNet [string range $token 4 end]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  close $source
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file 6_4_eco_congestion.rpt

# The router runs again only if there is something to route or to mend.
set source [open 6_3_route.drc]
regexp {router_violations (\d+)} [read $source] -> violations
close $source
if {[dict size $touched] || $violations} {
  detailed_route \
    -output_drc 6_4_eco_drc.rpt \
    -droute_end_iter 12 \
    -verbose 1
  set violations [detailed_route_num_drvs]
}
set report [open 6_4_eco.drc w]
puts $report "router_violations $violations"
close $report

write_db $::env(OUTPUT)
