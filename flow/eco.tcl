source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/modes.tcl

read_extracted 6_4_eco_before
reports 6_4_eco_before

# PLACEMENT BEFORE THE CHANGE
proc placement_of {inst} {
  return [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [placement_of $inst]
}

proc unchanged {inst} {
  global before
  set name [$inst getName]
  return [expr {[dict exists $before $name] && [dict get $before $name] eq [placement_of $inst]}]
}

proc net_pins {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    dict set found [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
  return $found
}
set pins_before [net_pins]

# LEGALIZATION
# Cells that the change did not touch are held in place, so that only new and resized cells move.
proc legalize_change {} {
  global block
  foreach inst [$block getInsts] {
    if {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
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
}

# RELEASED WIRES
# Every net on a cell that is new, moved or resized, and every net whose pins changed, loses its wires before the
# global router closes its window, since the router and repair read a routed net's wires as its route. Only those
# nets get new global routes.
proc release_touched_nets {} {
  global pins_before block
  set touched {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      set net [$block findNet $name]
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $name $net
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[unchanged $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets released for routing: [dict size $touched]"
}

# REPAIR
# The global router takes the routed nets as they are and routes again only those that the change touches. Inside
# its window a net's global route is what repair reads, and a net edited earlier in the window had none that reached
# its new pins (RSZ-0074 in repair_design), so electrical repair runs first, once, in shift, where nothing is held
# constant. Margins: setup 5 ps and hold 10 ps, since hold inside a partition read a few ps worse in flat timing than
# alone. Hold repair keeps the setup margin.
set hold_margin 10
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
global_route -start_incremental -allow_congestion
mode shift
# The delay cells are barred from electrical repair, which took an HB1 as a repeater on the top's broadcast (615 ps of
# slew at SS, run 09); hold repair gets them back.
# The slew margin is in percent of the 320 ps limit. The route below lays every wire again, which changes a long net's
# neighbours but not its length: on the top of run 12 a 171 um load-bus net from a BUFx3 kept its resistance and
# went from 28.8 to 37.0 fF, and its far-end slew at SS from 236 to 336 ps (42% up). The top's buses run 100 to
# 380 um between stations, so the top repairs every net over 320 / 1.42 = 225 ps, a margin of 30%. The partitions'
# nets are at most a tile's height, and their worst slew after the route was 269 and 270 ps (run 12).
set slew_margin [dict get {knn_tile 15 knn_selector 15 knn_top 30} $level]
set_dont_use $delay_cells
repair_design -slew_margin $slew_margin -cap_margin 10
unset_dont_use $delay_cells
repair_timing -hold -setup_margin 5 -hold_margin $hold_margin -verbose
mode func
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
legalize_change
release_touched_nets
global_route -end_incremental -allow_congestion -congestion_report_file 6_4_eco_congestion.rpt
global_connect

set changed 0
foreach inst [$block getInsts] {
  if {![unchanged $inst]} {
    incr changed
  }
}
puts "cells new, moved or resized: $changed"

# DETAILED ROUTE
# The detailed router does not take a routed partition's wires as they stand: given the released nets alone it
# crashed on the tile and reported a million violations on the selector (run 09). Every signal wire is therefore
# taken up, and the router works from the global routes, which changed only for the released nets. A level that
# repair left unchanged keeps its wires.
if {$changed > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route \
    -output_drc 6_4_eco_drc.rpt \
    -droute_end_iter 20 \
    -verbose 1
}

# Extraction rewrites the wires and drops the router's patches, so the routed database is written first. An
# unchanged level lost its patches to the first extraction and keeps its input.
if {$changed > 0} {
  write_db $::env(OUTPUT)
} else {
  file copy -force $::env(INPUT) $::env(OUTPUT)
}
set report [open 6_4_eco.drc w]
puts $report "router_violations [expr {$changed > 0 ? [detailed_route_num_drvs] : "unchanged"}]"
close $report

# TIMING AFTER THE CHANGE
read_extracted 6_4_eco_after
reports 6_4_eco
