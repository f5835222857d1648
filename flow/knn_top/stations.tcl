# STATIONS
# Every flop of tile t's load and broadcast stations is set in a few rows right under the tile pin that it drives, so
# that both buses are registered next to the tile. The flops stay FIRM through global placement and are released for
# legalization. A fence would not serve, because the placer counts every partition against a fence's free area and
# diverges (GPL-0304). Placed cells stop the row cutting around macros, so this runs after the taps.
proc tile_pin_x {flop partition} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $partition} {
          return [ord::dbu_to_microns [[$iterm getBBox] xMin]]
        }
        if {[$iterm isOutputSignal]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

set flop_pitch 1.404
set row_height 0.27
set site_width 0.054
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set top_row [expr {int(floor(($strip - 2.16 - $core_bottom) / $row_height)) - 1}]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

foreach tile {0 1 2 3} {
  set partition [$block findInst u_tile$tile]
  set flops {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([string match "u_load_station$tile/*" $name] || [string match "u_bcast_station$tile/*" $name]) &&
        [string match DFF* [[$inst getMaster] getName]]} {
      set x [tile_pin_x $inst $partition]
      if {$x ne ""} {
        lappend flops [list $x $inst]
      }
    }
  }
  set flops [lsort -real -index 0 $flops]
  set west [lindex $flops 0 0]
  set east [lindex $flops end 0]
  set rows [expr {int(ceil(1.3 * [llength $flops] * $flop_pitch / ($east - $west + 6.0)))}]
  set cursor [lrepeat $rows 0.0]
  set index 0
  foreach flop $flops {
    lassign $flop target inst
    set row [expr {$index % $rows}]
    set x [expr {max($target - $flop_pitch / 2, [lindex $cursor $row])}]
    set x [expr {$core_left + ceil(($x - $core_left) / $site_width) * $site_width}]
    lset cursor $row [expr {$x + $flop_pitch}]
    set y [ord::microns_to_dbu [expr {$core_bottom + ($top_row - $row) * $row_height}]]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation [ord::microns_to_dbu $x] $y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts "Stations of u_tile$tile: [llength $flops] flops in $rows rows under [format %.2f $west] to [format %.2f $east] um"
}

# PARTITION RESETS
# Each partition's reset copy, with the inverter that it drives, is set under the partition's reset pin, so that the
# pin's net stays a few microns long and only the copy's input crosses the strip, on a net that repair can see.
proc reset_copy {pin} {
  set cells {}
  set net [$pin getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    if {[string match DFF* [[$inst getMaster] getName]]} {
      return $cells
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  error "no reset register within two cells of [[$pin getInst] getName]/rst_n"
}

foreach partition {u_tile0 u_tile1 u_tile2 u_tile3 u_selector} {
  set pin [[$block findInst $partition] findITerm rst_n]
  set target [ord::dbu_to_microns [[$pin getBBox] xMin]]
  set row 3
  foreach inst [reset_copy $pin] {
    set x [expr {$core_left + ceil(($target - $core_left) / $site_width) * $site_width}]
    set y [ord::microns_to_dbu [expr {$core_bottom + ($top_row - $row) * $row_height}]]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation [ord::microns_to_dbu $x] $y
    $inst setPlacementStatus FIRM
    puts "Reset of $partition: [$inst getName] at [format %.2f $x] um, row $row from the top"
    incr row
  }
}
