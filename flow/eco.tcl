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

# TIMING AND SLEW AROUND THE ROUTE
proc load_slews {} {
  set slews {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    dict set slews [get_full_name $pin] [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $slews
}

proc worst_slew {slews} {
  set worst {0 none}
  dict for {pin slew} $slews {
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew $pin]
    }
  }
  return $worst
}

proc route_point {report name} {
  mode func
  foreach {corner delay key} {slow max wns slow min hold fast min hold} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
    puts $report "${name}_${corner}_${key}_ps [format %.1f $slack]"
  }
  set slews [load_slews]
  lassign [worst_slew $slews] slew pin
  puts $report "${name}_worst_slew_ps [format %.1f $slew] $pin"
  return $slews
}

proc wire_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      lappend shapes $opcode [$decoder getPoint] [$decoder getLayer]
    }
    dict set signatures [$net getName] $shapes
  }
  return $signatures
}

set route_report [open 6_4_eco.route w]
puts $route_report "cells_changed $changed"
set slews_before [route_point $route_report before_route]
set wires_before [wire_signatures]

# DETAILED ROUTE
# Only the released nets are without wires, and the router keeps every other net as it stands. Where it finds a pin
# without an access point (DRT-1231), the wires of that pin's net are taken up too and the route is run again.
proc nets_without_access {text} {
  global block
  set nets {}
  foreach line [split $text \n] {
    if {![string match {*DRT-1231*} $line]} {
      continue
    }
    foreach word [split [string map {( " " ) " " , " " ' " " \" " "} $line]] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [set iterm [$inst findITerm $pin_name]] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && $net ne "" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

set access_nets 0
set access_retries 0

# One detailed route of the level as it stands. A pin without an access point (DRT-1231) releases its net and the
# route is run again, at most three times.
proc route_level {} {
  global released access_nets access_retries
  while 1 {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc 6_4_eco_drc.rpt \
        -droute_end_iter 20 \
        -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return [detailed_route_num_drvs]
    }
    set nets [nets_without_access $text]
    if {$message ne "DRT-1231" || ![dict size $nets] || [incr access_retries] > 3} {
      error "ECO route failed: $message"
    }
    set freed 0
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    if {!$freed} {
      error "ECO route failed: $message on nets already released"
    }
    incr access_nets $freed
    set released [dict merge $released $nets]
    puts "pins without access point: $freed nets released, route again"
  }
}

# The signal nets that the router's violation report names (srcs: net:NAME), supplies left out.
proc nets_in_violations {file} {
  global block
  set nets {}
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      puts "the router's violation report names net $name, which the level does not have"
      continue
    }
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Where violations remain, the nets that they name lose their wires and the route is run again, twice at most. If
# that does not clear them, every signal wire is taken up and the level is routed again from its global routes, as
# runs 09 to 12 did; the record says so.
set violation_rounds 0
set violation_nets 0
set full_reroute 0
set violations 0
set route_start [clock seconds]
if {$changed > 0} {
  set violations [route_level]
  while {$violations > 0 && $violation_rounds < 2} {
    incr violation_rounds
    set nets [nets_in_violations 6_4_eco_drc.rpt]
    if {![dict size $nets]} {
      puts "router violations: $violations, and 6_4_eco_drc.rpt names no signal net of the level"
      break
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr violation_nets [dict size $nets]
    set released [dict merge $released $nets]
    puts "router violations: $violations, [dict size $nets] nets named in them released, route again"
    set violations [route_level]
  }
  if {$violations > 0} {
    puts "router violations: $violations after $violation_rounds rounds, every signal wire taken up"
    set full_reroute 1
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set violations [route_level]
  }
}
set route_seconds [expr {[clock seconds] - $route_start}]

set report [open 6_4_eco.drc w]
puts $report "router_violations $violations"
close $report

set rewired 0
set unrouted 0
set wires_after [wire_signatures]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set name [$net getName]
  if {![dict exists $wires_after $name]} {
    incr unrouted
  } elseif {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [dict get $wires_after $name]} {
    incr rewired
  }
}
puts $route_report "nets_released [dict size $released]"
puts $route_report "nets_released_for_access $access_nets"
puts $route_report "access_retries $access_retries"
puts $route_report "violation_rounds $violation_rounds"
puts $route_report "nets_released_for_violations $violation_nets"
puts $route_report "full_reroute $full_reroute"
puts $route_report "nets_rewired $rewired"
puts $route_report "nets_unrouted $unrouted"
puts $route_report "router_violations $violations"
puts $route_report "route_seconds $route_seconds"
if {$violations > 0 || $unrouted > 0} {
  close $route_report
  error "ECO route left $violations violations and $unrouted nets without wires"
}
write_db $::env(OUTPUT)

# TIMING AFTER THE CHANGE
read_extracted 6_4_eco_after
reports 6_4_eco
set slews_after [route_point $route_report after_route]

# Repair saw a released net without wires, so slew growth is taken only on the nets that kept theirs, and the released
# nets are judged by their slew after the route.
set released_pins {}
dict for {name net} $released {
  foreach iterm [$net getITerms] {
    # The database escapes brackets in hierarchical names (gen_pe_row\[1\]); timing names them plain.
    dict set released_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] 1
  }
}
set growth {1 none 0 0}
set released_slews {}
dict for {pin slew} $slews_after {
  if {[dict exists $released_pins $pin]} {
    dict set released_slews $pin $slew
  } elseif {$slew > 100 && [dict exists $slews_before $pin]} {
    set ratio [expr {$slew / [dict get $slews_before $pin]}]
    if {$ratio > [lindex $growth 0]} {
      set growth [list $ratio $pin [dict get $slews_before $pin] $slew]
    }
  }
}
lassign $growth ratio pin from to
puts $route_report "kept_slew_growth_percent [format %.1f [expr {100 * ($ratio - 1)}]] $pin [format %.1f $from] [format %.1f $to]"
lassign [worst_slew $released_slews] slew pin
puts $route_report "released_worst_slew_ps [format %.1f $slew] $pin"
close $route_report
