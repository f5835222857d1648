source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/modes.tcl

read_extracted_apart 6_4_eco_before $::env(INPUT)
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
  return $touched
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
# The slew margin is in percent of the 320 ps limit. Nets that keep their wires still gain slew across the ECO: from the
# input to the routed output of run 12's databases, the worst such pin over 160 ps rose 0.3% on the tile, 8.4% on
# the selector and 29% on the top (a station's D pin, 197 to 254 ps). Where the route below falls back to laying every
# wire again, a long net gains more: on the top of run 12 a 171 um load-bus net went from 236 to 336 ps (42%). A net
# repaired to 320 x 0.70 = 224 ps stays under the limit after either (224 x 1.42 = 318 ps), so every level takes a
# margin of 30%.
set slew_margin 30
set_dont_use $delay_cells
repair_design -slew_margin $slew_margin -cap_margin 10
unset_dont_use $delay_cells
repair_timing -hold -setup_margin 5 -hold_margin $hold_margin -verbose
mode func

# Setup repair takes no delay cell either, and hold repair after it gets them back.
set_dont_use $delay_cells
repair_timing -setup -setup_margin 5 -verbose
unset_dont_use $delay_cells
repair_timing -hold -setup_margin 5 -hold_margin $hold_margin -verbose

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
set released [release_touched_nets]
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
# Only the released nets are without wires, and the router keeps every other net as it stands. Each detailed route
# runs in an OpenROAD session of its own, which reads the database that the previous session wrote: a route that the
# router stopped on a pin without an access point (DRT-1231) leaves state behind it for the rest of its session, and
# every later route of that session ended at the stopped route's violations (run 15). This session can not read a
# database back, so a last session extracts the routed level and writes its reports.
source $::env(FLOW_DIR)/eco_common.tcl

set route_report [open 6_4_eco.route w]
puts $route_report "cells_changed $changed"
set slews_before [route_point $route_report before_route]
close $route_report
set released [dict map {name net} $released {string cat 1}]
write_state 6_4_eco_before.state [dict create slews $slews_before wires [wire_signatures]]
unset slews_before
write_db 6_4_eco_unrouted.odb

set route_sessions 0
set access_nets 0
set access_retries 0
set violation_rounds 0
set violation_nets 0
set full_reroute 0
set violations 0

# One route session. RELEASE is none, violations:REPORT (the nets that the router's violation report names lose their
# wires first) or all (every signal wire is taken up first). Returns the status that the session wrote.
proc route_session {input release} {
  global route_sessions
  incr route_sessions
  set name 6_4_eco_route_$route_sessions
  file delete -force $name.status $name.odb
  set ::env(INPUT) $input
  set ::env(ECO_OUTPUT) $name.odb
  set ::env(ECO_RELEASE) $release
  set ::env(ECO_STATUS) $name.status
  set ::env(ECO_DRC) ${name}_drc.rpt
  puts "route session $route_sessions on $input, release $release"
  if {[catch {exec openroad -no_init -exit -threads $::env(THREADS) -log $name.log $::env(FLOW_DIR)/eco_route.tcl \
      >@ stdout 2>@ stderr} message]} {
    puts "route session $route_sessions: $message"
  }
  if {[catch {exec $::env(ROOT)/scripts/check_log.sh $name.log} message]} {
    error "route session $route_sessions: $message"
  }
  if {![file exists $name.status]} {
    error "route session $route_sessions ended without a status (see $name.log)"
  }
  set status [read_state $name.status]
  dict set status output $name.odb
  return $status
}

# Routes the level from INPUT. A pin without an access point releases its net in the stopped session, which writes the
# database, and a new session routes that, at most three times. Returns the status of the last session.
proc route_level {input release} {
  global released access_nets access_retries violation_nets
  while 1 {
    set status [route_session $input $release]
    foreach name [dict get $status released] {
      dict set released $name 1
    }
    incr violation_nets [dict get $status violation_nets]
    switch [dict get $status result] {
      routed -
      none_named {
        return $status
      }
      access {
        if {[incr access_retries] > 3} {
          error "ECO route failed: a pin without an access point after three retries"
        }
        incr access_nets [llength [dict get $status access_nets]]
        puts "pins without access point: [llength [dict get $status access_nets]] nets released, route again"
        set input [dict get $status output]
        set release none
      }
      default {
        error "ECO route failed: [dict get $status message]"
      }
    }
  }
}

# Where violations remain, the nets that they name lose their wires and the level is routed again, twice at most. If
# that does not clear them, every signal wire is taken up and the level is routed again from its global routes, as
# runs 09 to 14 did; the record says so.
set routed 6_4_eco_unrouted.odb
set route_start [clock seconds]
if {$changed > 0} {
  set status [route_level $routed none]
  set routed [dict get $status output]
  set violations [dict get $status violations]
  while {$violations > 0 && $violation_rounds < 2} {
    incr violation_rounds
    set named_before $violation_nets
    set status [route_level $routed violations:[dict get $status drc]]
    if {[dict get $status result] eq "none_named"} {
      puts "router violations: $violations, and the violation report names no signal net of the level"
      break
    }
    puts "router violations: $violations, [expr {$violation_nets - $named_before}] nets named in them released,\
      routed again"
    set routed [dict get $status output]
    set violations [dict get $status violations]
  }
  if {$violations > 0} {
    puts "router violations: $violations after $violation_rounds rounds, every signal wire taken up"
    set full_reroute 1
    set status [route_level $routed all]
    set routed [dict get $status output]
    set violations [dict get $status violations]
  }
}
set route_seconds [expr {[clock seconds] - $route_start}]

set report [open 6_4_eco.drc w]
puts $report "router_violations $violations"
close $report

set route_report [open 6_4_eco.route a]
puts $route_report "route_sessions $route_sessions"
puts $route_report "nets_released [dict size $released]"
puts $route_report "nets_released_for_access $access_nets"
puts $route_report "access_retries $access_retries"
puts $route_report "violation_rounds $violation_rounds"
puts $route_report "nets_released_for_violations $violation_nets"
puts $route_report "full_reroute $full_reroute"
puts $route_report "router_violations $violations"
puts $route_report "route_seconds $route_seconds"
close $route_report
if {$violations > 0} {
  error "ECO route left $violations violations"
}

# TIMING AFTER THE CHANGE
# The last session reads the routed database, counts the nets whose wires changed, extracts it and writes the
# reports and the rest of the record. The checkpoint is the routed database as the router wrote it.
write_state 6_4_eco_released.state [dict keys $released]
set ::env(INPUT) $routed
if {[catch {exec openroad -no_init -exit -threads $::env(THREADS) -log 6_4_eco_after.log \
    $::env(FLOW_DIR)/eco_after.tcl >@ stdout 2>@ stderr} message]} {
  error "the session after the ECO route failed: $message (see 6_4_eco_after.log)"
}
if {[catch {exec $::env(ROOT)/scripts/check_log.sh 6_4_eco_after.log} message]} {
  error $message
}
file copy -force $routed $::env(OUTPUT)
for {set index 1} {$index <= $route_sessions} {incr index} {
  if {"6_4_eco_route_$index.odb" ne $routed} {
    file delete -force 6_4_eco_route_$index.odb
  }
}
