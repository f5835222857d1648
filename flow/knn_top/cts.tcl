# PARTITION CLOCK PINS
# A partition's registers are clocked its own mean latency after its clock pin, which is well over half the top's
# insertion delay. Each pin gets a buffer of its own on the tree net whose arrival comes nearest to the top registers'
# mean arrival less that latency, so that registers on both sides of a boundary see about the same clock.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $root/constraints/$level.sdc

set total 0.0
set count 0
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  dict for {scene seconds} $corners {
    if {$scene eq "slow"} {
      set total [expr {$total + 1e12 * $seconds}]
      incr count
    }
  }
}
if {$count == 0} {
  error "no register clock arrivals at the top"
}
set top_mean [expr {$total / $count}]
puts [format "top registers: %d, mean arrival %.1f ps at SS" $count $top_mean]

proc partition_latency {partition} {
  global root
  set source [open $root/build/$partition/final/${partition}_slow.latency]
  set text [read $source]
  close $source
  if {![regexp {mean_arrival_ps (\S+)} $text -> latency]} {
    error "no mean arrival in the view of $partition"
  }
  return $latency
}

# Tree nets with the arrival at their driver, the root at 0.
proc tree_nets {root_net} {
  set found [list [list $root_net 0.0]]
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set arrival [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
          lappend found [list [$output getNet] $arrival]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc net_origin {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    return [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
  }
  error "net [$net getName] has no driver"
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set micron [$block getDbUnitsPerMicron]
set index 0
foreach entry $partition_clocks {
  lassign $entry iterm net_name
  set partition [[[$iterm getInst] getMaster] getName]
  set target [expr {$top_mean - [partition_latency $partition]}]
  lassign [$iterm getAvgXY] found pin_x pin_y

  # Nearest arrival first, then the shorter wire (1 ps for every 10 um).
  set best ""
  set best_cost 1e12
  foreach candidate [tree_nets [$block findNet $net_name]] {
    lassign $candidate net arrival
    lassign [net_origin $net] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}]
    set cost [expr {abs($arrival - $target) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  lassign $best net arrival
  lassign [net_origin $net] x y

  set buffer [odb::dbInst_create $block $buffer_master partition_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block partition_clock_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  puts [format "%s/clk on %s (arrival %.1f ps, target %.1f ps)" [[$iterm getInst] getName] [$net getName] $arrival \
    $target]
  incr index
}

# The new wires can be long, so they are buffered like the rest of the tree.
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
foreach entry $partition_clocks {
  lassign $entry iterm net_name
  set name [[$iterm getInst] getName]
  set partition [[[$iterm getInst] getMaster] getName]
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  puts [format "%s: clock pin %.1f ps, registers %.1f ps, top registers %.1f ps" $name $arrival \
    [expr {$arrival + [partition_latency $partition]}] $top_mean]
}
