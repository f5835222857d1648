# ECO STAGE: AFTER THE ROUTE
# Run by flow/eco.tcl in a session of its own on the routed database (INPUT). Counts the nets whose wires changed
# against the state before the route, extracts the level, writes the ECO's reports and the rest of its record
# (6_4_eco.route), and fails if a net that needs wires has none.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/eco_common.tcl

set before [read_state 6_4_eco_before.state]
set released {}
foreach name [read_state 6_4_eco_released.state] {
  dict set released $name 1
}

# Extraction rewrites the session's wires, so the signatures are taken first.
set wires_before [dict get $before wires]
set wires_after [wire_signatures]
set rewired 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set name [$net getName]
  if {![dict exists $wires_after $name]} {
    incr unrouted
    puts "net without wires: $name"
  } elseif {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [dict get $wires_after $name]} {
    incr rewired
  }
}
set route_report [open 6_4_eco.route a]
puts $route_report "nets_rewired $rewired"
puts $route_report "nets_unrouted $unrouted"
if {$unrouted > 0} {
  close $route_report
  error "ECO route left $unrouted nets without wires"
}

read_extracted 6_4_eco_after
reports 6_4_eco
set slews_after [route_point $route_report after_route]

# Repair saw a released net without wires, so slew growth is taken only on the nets that kept theirs, and the released
# nets are judged by their slew after the route.
set slews_before [dict get $before slews]
set released_pins {}
dict for {name one} $released {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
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
