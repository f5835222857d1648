# TRIAL, NOT PART OF THE FLOW
# A per-group balance of the port registers' clock, tried on the tile of a development build of commit 38a4806 (its
# 5_place.odb, placement parasitics) and left out of the flow because it did not hold the registers any closer to
# their target than the tree builder does; the floorplan note (Clocking, Trial of a group balance) gives the figures.
# It was run by sourcing it from a copy of flow/cts.tcl after the slow clock nets are split, with the port registers
# as targets at the mean arrival of the other registers:
#   balance_registers [dict of port register -> mean at SS] port
# It is kept so that a later attempt starts from it.
#
# CLOCK BALANCE
# Puts a set of registers on leaves of their own whose clock arrival meets a target (ps at SS), as the floorplan
# note's clocking plan sets out. The registers are grouped by the clock branch that they are on (a clock gate's
# output or the clock port, through buffers), by target and by place: at most balance_group_size registers in a
# square of balance_square_um. Each group gets a leaf buffer at its centre, fed from an ancestor of the leaf that
# clocked most of its registers before, with a chain of tree buffers ahead of the leaf where needed. Every round
# measures the groups on placement parasitics and moves each group that misses by more than the tolerance by one
# step: a chain stage, the feed one ancestor up or down, or the leaf buffer one size. The trial ran with 24
# registers in 40 um squares and with 12 in 20 um squares.

source $::env(FLOW_DIR)/registers.tcl

set balance_cell BUFx12_ASAP7_75t_L
set balance_group_size 24
set balance_square_um 40.0
set balance_chain_max 3
# Leaf buffers from the strongest to the weakest; a weaker one clocks its group later.
set balance_leaf_cells {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set balance_slew_ps 60.0
set balance_rounds 20
set balance_tolerance_ps 3.0

proc tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The net at the head of a net's clock branch: up through buffers to a clock gate's output or the clock port.
proc clock_branch {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Rising clock arrival at a pin in ps, midway between early and late, per corner (slow, fast).
proc rise_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [dict map {corner seconds} [dict get $found clk] {expr {1e12 * $seconds}}]
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc location_um {iterm} {
  global block
  set micron [$block getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# Register arrivals in ps by instance name, per corner.
proc register_arrivals {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set found [get_full_name [get_cells -of_objects $pin]] \
      [dict map {corner seconds} $corners {expr {1e12 * $seconds}}]
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc new_buffer {name x y} {
  global block balance_cell
  set micron [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $balance_cell] $name]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc remove_buffer {inst} {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Sets a group's chain: K buffers between FEED and the leaf buffer's input.
proc set_chain {group feed k} {
  global groups block
  set leaf [dict get $groups $group leaf]
  set input [$leaf findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  foreach inst [lreverse [dict get $groups $group chain]] {
    remove_buffer $inst
  }
  lassign [dict get $groups $group place] x y
  set chain {}
  set source $feed
  for {set stage 0} {$stage < $k} {incr stage} {
    set inst [new_buffer [$leaf getName]_d$stage [expr {$x + 0.5 * ($stage + 1)}] $y]
    [$inst findITerm A] connect $source
    set source [[$inst findITerm Y] getNet]
    lappend chain $inst
  }
  $input connect $source
  dict set groups $group chain $chain
  dict set groups $group feed $feed
}

# The nets above NET on its clock branch, nearest first: NET itself, the net at its driver's input, and so on up to
# the branch's head or the last net below the clock port.
proc ancestors {net} {
  set found [list $net]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
      return $found
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {[$net getFirstOutput] eq "NULL"} {
      return $found
    }
    lappend found $net
  }
}

# TARGETS: instance name -> target arrival at SS in ps. LABEL names the step's cells.
# Each group starts on the net that fed its registers' old leaf buffer. Each round then measures every group and
# moves the ones that miss their target by more than the tolerance by one step: a chain stage more or less where
# the miss is half a stage or more, the feed one level up or down the old leaf's ancestors where the chain can not
# take it, and otherwise the leaf buffer one size weaker or stronger.
proc balance_registers {targets label} {
  global block groups balance_group_size balance_square_um balance_chain_max balance_rounds balance_tolerance_ps \
    balance_leaf_cells balance_slew_ps
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set clock_pins [register_clock_pins]

  # GROUPS
  set buckets {}
  dict for {name target} $targets {
    set iterm [sta::sta_to_db_pin [dict get $clock_pins $name]]
    set branch [[clock_branch [$iterm getNet]] getName]
    lassign [location_um $iterm] x y
    set key [list $branch [format %.1f $target] [expr {int(floor($x / $balance_square_um))}] \
      [expr {int(floor($y / $balance_square_um))}]]
    dict lappend buckets $key [list $iterm $x $y $name]
  }
  set groups {}
  set index 0
  foreach key [lsort [dict keys $buckets]] {
    set members [lsort -real -index 1 [dict get $buckets $key]]
    set count [expr {int(ceil([llength $members] / double($balance_group_size)))}]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    for {set start 0} {$start < [llength $members]} {incr start $size} {
      set part [lrange $members $start [expr {$start + $size - 1}]]
      set x [mean [lmap member $part {lindex $member 1}]]
      set y [mean [lmap member $part {lindex $member 2}]]
      set old {}
      foreach member $part {
        dict incr old [[[lindex $member 0] getNet] getName]
      }
      set old_leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $old] 0]
      set lineage [ancestors [$block findNet $old_leaf]]
      set leaf [new_buffer balance_${label}_$index $x $y]
      $leaf swapMaster [[ord::get_db] findMaster [lindex $balance_leaf_cells 4]]
      foreach member $part {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect [[$leaf findITerm Y] getNet]
      }
      dict set groups $index [dict create target [lindex $key 1] place [list $x $y] leaf $leaf chain {} feed "" \
        lineage $lineage level [expr {min(1, [llength $lineage] - 1)}] size 4 registers [lmap member $part {lindex $member 3}]]
      set_chain $index [lindex $lineage [dict get $groups $index level]] 0
      incr index
    }
  }
  puts "clock balance $label: [dict size $targets] registers in [dict size $groups] groups"

  set stage_ps 25.0
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals [register_arrivals]
    set stages {}
    set worst 0.0
    set moves 0
    dict for {group entry} $groups {
      set at_registers [mean [lmap name [dict get $entry registers] {dict get $arrivals $name slow}]]
      set miss [expr {$at_registers - [dict get $entry target]}]
      dict set groups $group miss_ps $miss
      if {![dict exists $entry best] || abs($miss) < [lindex [dict get $entry best] 0]} {
        dict set groups $group best [list [expr {abs($miss)}] [dict get $entry level] [llength [dict get $entry chain]] \
          [dict get $entry size]]
      }
      if {[info exists ::env(BALANCE_DEBUG)] && $::env(BALANCE_DEBUG) ne ""} {
        puts [format "  group %d: miss %.1f k %d level %d of %d size %d n %d feed %s" $group $miss \
          [llength [dict get $entry chain]] [dict get $entry level] [llength [dict get $entry lineage]] \
          [dict get $entry size] [llength [dict get $entry registers]] [[dict get $entry feed] getName]]
      }
      set worst [expr {max($worst, abs($miss))}]
      set chain [dict get $entry chain]
      if {[llength $chain]} {
        set leaf [dict get $entry leaf]
        set at_leaf [dict get [rise_arrival [iterm_pin [$leaf findITerm A]]] slow]
        set at_chain [dict get [rise_arrival [iterm_pin [[lindex $chain 0] findITerm A]]] slow]
        lappend stages [expr {($at_leaf - $at_chain) / [llength $chain]}]
      }
    }
    if {[llength $stages]} {
      set stage_ps [mean $stages]
    }
    dict for {group entry} $groups {
      set miss [dict get $entry miss_ps]
      if {abs($miss) <= $balance_tolerance_ps} {
        continue
      }
      set k [llength [dict get $entry chain]]
      set level [dict get $entry level]
      set size [dict get $entry size]
      set lineage [dict get $entry lineage]
      set leaf [dict get $entry leaf]
      set last [expr {[llength $balance_leaf_cells] - 1}]
      if {$miss < 0} {
        # Early: a chain stage more, or the feed a level down, where the miss is half a stage or more or the leaf is
        # already at its weakest, which then becomes the strongest; otherwise the leaf one size weaker.
        set coarse [expr {-$miss >= 0.5 * $stage_ps || $size == $last}]
        if {$coarse && $k < $balance_chain_max} {
          set_chain $group [lindex $lineage $level] [incr k]
        } elseif {$coarse && $level > 0} {
          dict set groups $group level [incr level -1]
          set_chain $group [lindex $lineage $level] $k
        } elseif {$size < $last && [leaf_slew $leaf] < $balance_slew_ps} {
          set size [expr {$size + 1}]
        } else {
          continue
        }
        if {$coarse && $size == $last} {
          set size 0
        }
      } else {
        # Late: the same the other way.
        set coarse [expr {$miss >= 0.5 * $stage_ps || $size == 0}]
        if {$coarse && $k > 0} {
          set_chain $group [lindex $lineage $level] [incr k -1]
        } elseif {$coarse && $level < [llength $lineage] - 1} {
          dict set groups $group level [incr level]
          set_chain $group [lindex $lineage $level] $k
        } elseif {$size > 0} {
          set size [expr {$size - 1}]
        } else {
          continue
        }
        if {$coarse && $size == 0} {
          set size $last
        }
      }
      if {$size != [dict get $entry size]} {
        $leaf swapMaster [[ord::get_db] findMaster [lindex $balance_leaf_cells $size]]
        dict set groups $group size $size
      }
      incr moves
    }
    puts [format "clock balance %s, round %d: worst group %.1f ps from its target, %d groups moved, %.1f ps a chain\
      stage" $label $round $worst $moves $stage_ps]
    if {$moves == 0} {
      break
    }
  }

  # Each group that missed by more than the tolerance at the end returns to the set-up with which it came nearest.
  set restored 0
  dict for {group entry} $groups {
    if {abs([dict get $entry miss_ps]) <= $balance_tolerance_ps} {
      continue
    }
    lassign [dict get $entry best] miss level k size
    if {$level != [dict get $entry level] || $k != [llength [dict get $entry chain]]} {
      dict set groups $group level $level
      set_chain $group [lindex [dict get $entry lineage] $level] $k
    }
    if {$size != [dict get $entry size]} {
      [dict get $entry leaf] swapMaster [[ord::get_db] findMaster [lindex $balance_leaf_cells $size]]
      dict set groups $group size $size
    }
    incr restored
  }

  # RESULT
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals [register_arrivals]
  foreach corner {slow fast} {
    set worst 0.0
    dict for {group entry} $groups {
      foreach name [dict get $entry registers] {
        set worst [expr {max($worst, abs([dict get $arrivals $name $corner] - [dict get $entry target]))}]
      }
    }
    if {$corner eq "slow"} {
      puts [format "clock balance %s: %d groups set back to their best round; at SS every register within %.1f ps\
        of its target" $label $restored $worst]
    }
  }
  return $groups
}

# The pin whose arrival a feed net gives: its driver's output.
proc ancestor_pin {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net [$net getName] has no driver"
  }
  return [iterm_pin $driver]
}

# The worst slew at SS on a leaf buffer's sinks, in ps.
proc leaf_slew {leaf} {
  set worst 0.0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [iterm_pin $iterm]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
