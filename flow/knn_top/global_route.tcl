# TIE CELLS AT FAR PINS
# repair_tie_fanout gives each partition one tie cell for all of its tied pins. An outer tile's unused feedthrough
# inputs lie on its outer edge and its unused request input on the inner one, so their tie net crossed the whole
# tile, where no layer is free, and overflowed a row of gcells across the die. Every tied pin more than 10 um from
# its tie cell gets a cell of its own, set just outside the partition's edge.
set micron [$block getDbUnitsPerMicron]
set far_ties 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set tie_master [[$driver getInst] getMaster]
  lassign [$driver getAvgXY] found tie_x tie_y
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {abs($pin_x - $tie_x) + abs($pin_y - $tie_y) <= 10 * $micron} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set step [expr {3 * $micron}]
    if {$pin_x - [$box xMin] < $step} {
      set pin_x [expr {[$box xMin] - $step}]
    } elseif {[$box xMax] - $pin_x < $step} {
      set pin_x [expr {[$box xMax] + $step}]
    } elseif {$pin_y - [$box yMin] < $step} {
      set pin_y [expr {[$box yMin] - $step}]
    } else {
      set pin_y [expr {[$box yMax] + $step}]
    }
    set tie [odb::dbInst_create $block $tie_master far_tie_$far_ties]
    $tie setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block far_tie_net_$far_ties]
    foreach tie_pin [$tie getITerms] {
      if {[$tie_pin isOutputSignal]} {
        $tie_pin connect $tie_net
      }
    }
    $iterm disconnect
    $iterm connect $tie_net
    incr far_ties
  }
}
puts "tie cells added at far pins: $far_ties"
detailed_placement
check_placement -verbose

# CONGESTION
# Run 06's first global route left 231 overflowing edges after 35 minutes of rip-up, nearly all over the query
# bank, which then split the top's logic in two. Congestion is allowed after 15 rounds, so that a run always leaves a
# database and a congestion report to read; the overflow it ends with is read from the log before detailed routing.
set route_options {-allow_congestion -congestion_iterations 15}
