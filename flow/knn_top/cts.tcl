# SLOW TREE NETS
# The builder leaves some of the top's tree nets with leaf buffers up to 90 um apart. In run 16 the input of a leaf
# buffer on clknet_4_8_0_clk read 216 ps of slew at SS after routing (200 ps on placement wires here), and the ingress
# registers behind it were clocked 48.4 ps after the mean, past sign-off's port skew bound of 46.9 ps. Where a tree
# buffer's input on the register tree reads more than 70 ps at SS on placement wires, the tree buffers beyond half the
# farthest one's distance from the net's driver move to a buffer of their own at their centre, driven from that
# driver's input, so that they keep about their latency. This runs before the partitions' taps and the register
# tree's delay are matched below.
proc split_slow_tree_nets {bound_ps round} {
  global block
  set micron [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $pin [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
    if {[llength $sinks] < 2 || $worst <= $bound_ps} {
      continue
    }
    set farthest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
    set far [lmap sink $sinks {expr {[lindex $sink 1] > 0.5 * $farthest ? $sink : [continue]}}]
    set x [expr {double([::tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]]) / [llength $far]}]
    set y [expr {double([::tcl::mathop::+ {*}[lmap sink $far {lindex $sink 3}]]) / [llength $far]}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [lmap sink $far {lindex $sink 0}] \
      -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name tree_split_${round}_$split \
      -net_name tree_split_${round}_${split}_net
    set new_net [[sta::sta_to_db_pin [lindex $far 0 0]] getNet]
    $new_net setSigType CLOCK
    set buffer [[$new_net getFirstOutput] getInst]
    set source [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $source
    puts [format "%s: worst tree buffer input slew %.1f ps, %d of %d tree buffers moved to %s on %s" [$net getName] \
      $worst [llength $far] [llength $sinks] [$buffer getName] [$source getName]]
    incr split
  }
  return $split
}
for {set round 0} {$round < 2} {incr round} {
  if {[split_slow_tree_nets 70 $round] == 0} {
    break
  }
  detailed_placement
}

# PARTITION CLOCK PINS
# A partition's registers are clocked its own mean latency after its clock pin, which is close to the top's whole
# insertion delay. Each pin therefore gets a buffer of its own straight on the clock port's net, ahead of the tree.
# The outer tiles' pins lie about 200 um from the port, so their registers are clocked last; the other partitions
# get delay buffers at their pins until their registers meet the latest, and the register tree is then delayed at
# its root until the top registers' mean arrival meets them too.
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode $root/constraints/$level.sdc func

proc top_mean_arrival {} {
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
  return [expr {$total / $count}]
}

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

set port_net [[$block findBTerm clk] getNet]
set tree_roots {}
foreach iterm [$port_net getITerms] {
  lappend tree_roots $iterm
}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set micron [$block getDbUnitsPerMicron]
set index 0
foreach entry $partition_clocks {
  lassign $entry iterm net_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master partition_clock_buffer_$index]
  $buffer setLocation $pin_x [expr {$pin_y - 2 * $micron}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block partition_clock_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  incr index
}

# The wires from the port are long, so they are buffered like the rest of the tree.
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

proc partition_arrival {iterm} {
  set name [[$iterm getInst] getName]
  set partition [[[$iterm getInst] getMaster] getName]
  return [expr {[get_property [get_pins $name/clk] arrival_max_rise] + [partition_latency $partition]}]
}

set partition_latest 0.0
foreach entry $partition_clocks {
  lassign $entry iterm net_name
  set registers [partition_arrival $iterm]
  set partition_latest [expr {max($partition_latest, $registers)}]
  puts [format "%s: registers %.1f ps" [[$iterm getInst] getName] $registers]
}

# PARTITION DELAY
# Buffers go one at a time between a partition's clock buffer and its pin, up to 8 a partition.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_index 0
foreach entry $partition_clocks {
  lassign $entry iterm net_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  for {set stage 0} {$stage < 8 && [partition_arrival $iterm] < $partition_latest - 10.0} {incr stage} {
    set buffer [odb::dbInst_create $block $delay_master partition_delay_buffer_$delay_index]
    $buffer setLocation $pin_x [expr {$pin_y - 4 * $micron}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block partition_delay_$delay_index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    incr delay_index
    estimate_parasitics -placement
  }
  puts [format "%s: registers %.1f ps after %d delay buffers" [[$iterm getInst] getName] [partition_arrival $iterm] $stage]
}
detailed_placement
estimate_parasitics -placement
set partition_total 0.0
foreach entry $partition_clocks {
  lassign $entry iterm net_name
  set partition_total [expr {$partition_total + [partition_arrival [lindex $entry 0]]}]
}
set partition_mean [expr {$partition_total / [llength $partition_clocks]}]

# REGISTER TREE DELAY
# Buffers go one at a time between the port's net and the roots of the register tree, up to 16.
set top_mean [top_mean_arrival]
puts [format "top registers %.1f ps, partition registers %.1f ps" $top_mean $partition_mean]
set feed $port_net
lassign [[$block findBTerm clk] getFirstPinLocation] found root_x root_y
for {set stage 0} {$stage < 16 && $top_mean < $partition_mean - 10.0} {incr stage} {
  set buffer [odb::dbInst_create $block $delay_master clock_delay_buffer_$stage]
  $buffer setLocation $root_x [expr {$root_y + 3 * $micron}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_delay_$stage]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  foreach iterm $tree_roots {
    $iterm disconnect
    $iterm connect $output
  }
  set feed $output
  estimate_parasitics -placement
  set top_mean [top_mean_arrival]
  puts [format "delay stage %d: top registers %.1f ps" $stage $top_mean]
}
detailed_placement
estimate_parasitics -placement
