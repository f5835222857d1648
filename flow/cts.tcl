source $::env(FLOW_DIR)/corners.tcl

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which was clocked well apart from the registers. The SRAM clock
# pins are taken off their nets for the build and joined afterwards to the nearest leaf that clocks flops.
# A partition's pin is joined by the level's own steps instead.
set sram_clocks {}
set partition_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      if {[[$inst getMaster] getName] in $::env(PARTITIONS)} {
        lappend partition_clocks [list $iterm [$net getName]]
      } else {
        lappend sram_clocks [list $iterm [$net getName]]
      }
      $iterm disconnect
    }
  }
}

# CLOCK TREE
clock_tree_synthesis \
  -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets
detailed_placement

# SRAM CLOCK PINS ON THE REGISTER TREE
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match {DFF*} [[$inst getMaster] getName]] || [string match {SDF*} [[$inst getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

# A leaf that the port drives directly counts as far away, so that a buffered leaf is preferred.
proc distance {iterm net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 1e12
  }
  lassign [$iterm getAvgXY] found x y
  lassign [$driver getAvgXY] found leaf_x leaf_y
  return [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
}

foreach entry $sram_clocks {
  lassign $entry iterm net_name
  set nearest ""
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    if {$nearest eq "" || [distance $iterm $leaf] < [distance $iterm $nearest]} {
      set nearest $leaf
    }
  }
  $iterm connect $nearest
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$nearest getName]"
}

# LEVEL STEPS
if {[file exists $::env(FLOW_DIR)/$level/cts.tcl]} {
  source $::env(FLOW_DIR)/$level/cts.tcl
}

# SLOW CLOCK NETS
# Sign-off holds every register's and SRAM's clock pin to 60 ps of slew at TT. The tree builder left some nets with
# sinks up to 100 um apart: a branch of a gated clock whose registers lay far from the branch point, and a leaf that
# took the clock pins of three SRAMs across the tile's north edge (166 ps at TT in run 06). Wherever such a pin's slew
# at SS exceeds the bound on placement wires, the net's sinks beyond half the farthest one's distance from the driver
# get a buffer of their own, set at their centre. Where the net's driver is a tree buffer, the new buffer is driven
# from that buffer's input, beside it, so that the moved sinks keep their latency; behind a clock gate it hangs on
# the gated net. A partition's clock pin keeps the buffers that the level's own steps balanced. SS slews read about
# 1.5 times TT here.
set clock_slew_bound_ps 70
proc tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}
proc split_slow_clock_nets {bound_ps round} {
  global block
  set micron [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set split 0
  set nets [$block getNets]
  foreach net $nets {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal] || [tree_cell [$iterm getInst]]
        || [[[$iterm getInst] getMaster] getName] in $::env(PARTITIONS)} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $pin [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
    if {[llength $sinks] == 0 || $worst <= $bound_ps} {
      continue
    }
    set farthest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
    set far [lmap sink $sinks {expr {[lindex $sink 1] > 0.5 * $farthest ? $sink : [continue]}}]
    if {[llength $far] == 0} {
      continue
    }
    set x [expr {double([::tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]]) / [llength $far]}]
    set y [expr {double([::tcl::mathop::+ {*}[lmap sink $far {lindex $sink 3}]]) / [llength $far]}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [lmap sink $far {lindex $sink 0}] \
      -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name clock_split_${round}_$split \
      -net_name clock_split_${round}_${split}_net
    set new_net [[sta::sta_to_db_pin [lindex $far 0 0]] getNet]
    $new_net setSigType CLOCK
    set buffer [[$new_net getFirstOutput] getInst]
    set source $net
    set driver_inst [$driver getInst]
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
      set source [[$driver_inst findITerm A] getNet]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $source
    }
    puts [format "%s: worst sink slew %.1f ps, %d of %d sinks moved to %s on %s" [$net getName] $worst [llength $far] \
      [llength $sinks] [$buffer getName] [$source getName]]
    incr split
  }
  return $split
}
for {set round 0} {$round < 3} {incr round} {
  if {[split_slow_clock_nets $clock_slew_bound_ps $round] == 0} {
    break
  }
  detailed_placement
}

# UNLOADED CLOCK BUFFERS
# A split whose far sinks were all of a net's sinks leaves the net's own buffer driving nothing (eight such buffers
# in run 14: two at the top and six in the selector). Each clock buffer without a load is removed, and so is a buffer
# that then feeds nothing.
proc remove_unloaded_clock_buffers {} {
  global block
  set removed 0
  while 1 {
    set found {}
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        lappend found $inst
      }
    }
    if {![llength $found]} {
      break
    }
    foreach inst $found {
      set net [[$inst findITerm Y] getNet]
      puts "clock buffer without a load removed: [$inst getName] on [[[$inst findITerm A] getNet] getName]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}
puts "clock buffers without a load removed: [remove_unloaded_clock_buffers]"

# PORT BUDGETS
# The SDC measures its port delays from the mean clock arrival once the tree is built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode $root/constraints/$level.sdc func
report_clock_skew
write_slack 6_1_cts_before_repair.timing

# TIMING REPAIR
repair_timing -setup_margin 10 -hold_margin 10 -verbose
detailed_placement

# SHIFT MODE HOLD
# Scan paths are only timed with the enable free. The shift constraints are read for one hold repair, and the
# functional ones again after it.
read_mode $root/constraints/$level.sdc shift
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
read_mode $root/constraints/$level.sdc func
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_slack 6_1_cts.timing
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > 6_1_cts.paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> 6_1_cts.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> 6_1_cts.paths
report_design_area

write_db $::env(OUTPUT)
