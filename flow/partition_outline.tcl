# The height is shared by every partition in the top's row, so only the width follows the area.
set core_height 194.94
set margin 0.54
set site_width 0.054

set width [expr {($cell_area + $macro_area) / ($utilization * $core_height)}]
set width [expr {ceil($width / $site_width) * $site_width}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $core_height}]]
