# The tile is drawn as u_tile0 sees it, with its inner edge (fetch port) to the east.
# Candidate SRAMs stand in two columns whose pins face the array between them. Their pins are all on the LEF's
# west edge, so the west column is mirrored. Distance and norm SRAMs form a third column at the east edge.
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]

# Macro origins sit on multiples of 0.048 um, which puts every M4 pin on an M4 track.
set track 0.048
set top [expr {floor($top / $track) * $track}]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set candidates [macros_of $block fakeram_256x128]
set distances [macros_of $block fakeram_256x64]
set norms [macros_of $block fakeram7_256x32]

# COLUMNS
# A strip at each side edge, too narrow for rows, takes the side pins up to M6 over the outer columns. Of the rest of
# the free width, 60% goes to the array channel and 40% to the channel of the distance unit and fetch port.
set sram_width 16.72
set strip 2.7
set free [expr {$right - $left - 3 * $sram_width - 2 * $strip}]
set west_x [expr {$left + $strip}]
set east_x [expr {$west_x + $sram_width + 0.6 * $free}]
set east_x [expr {round($east_x / 0.054) * 0.054}]
set outer_x [expr {$right - $strip - $sram_width}]

# STACKING
# Pin 0 of every SRAM lies 0.048 um above its bottom edge. With SRAMs abutting in a column, the wire to that pin came
# within 0.048 um of the lower SRAM's M4 obstruction, and the router left an M4 spacing marker at each such pin (run
# 06). Stacked SRAMs keep four tracks apart, less than a cell row, so no row is cut into the gap.
set gap [expr {4 * $track}]

# CANDIDATE SRAMS
set y [expr {$top + $gap}]
foreach name [lrange $candidates 0 1] {
  set y [expr {$y - 84.0 - $gap}]
  place_macro -macro_name $name -location [list $west_x $y] -orientation MY -exact
}
set y [expr {$top + $gap}]
foreach name [lrange $candidates 2 3] {
  set y [expr {$y - 84.0 - $gap}]
  place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
}

# NORM AND DISTANCE SRAMS
set y [expr {$top - 42.0}]
place_macro -macro_name [lindex $norms 0] -location [list $outer_x $y] -orientation R0 -exact
foreach name $distances {
  set y [expr {$y - 42.0 - $gap}]
  place_macro -macro_name $name -location [list $outer_x $y] -orientation R0 -exact
}
