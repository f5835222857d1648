# The partitions stand in one row north of a strip that holds the top's logic and the query bank. The width follows
# the partitions' own outlines, so it is recomputed whenever they change.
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

set die_width [expr {2 * $edge + 4 * $tile_width + $selector_width + 4 * $channel}]
set die_width [expr {ceil($die_width / 0.054) * 0.054 + 2 * $margin}]
set die_height [expr {$strip + $partition_height + $north}]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
