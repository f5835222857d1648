# The partitions stand in one row north of a strip that holds the top's logic and the query bank. The outline is the
# specification's, fixed at RTL freeze, and the row of partitions must fit it.
set die_width 510.35
set die_height 238.14
set strip 37.8
set channel 9.72
set edge 5.4
set north 4.32
set margin 0.54

proc outline_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [outline_of knn_tile] tile_width partition_height
lassign [outline_of knn_selector] selector_width

set row_width [expr {2 * $edge + 4 * $tile_width + $selector_width + 4 * $channel + 2 * $margin}]
set row_height [expr {$strip + $partition_height + $north}]
if {$row_width > $die_width + 0.01 || abs($row_height - $die_height) > 0.01} {
  error "the partitions' row needs [format %.2f $row_width] x [format %.2f $row_height] um, the outline is $die_width x $die_height um"
}

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
