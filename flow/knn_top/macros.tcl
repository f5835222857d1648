# PARTITIONS
# Tiles 2 and 3 are mirrored, so that every tile's inner edge faces the selector. The partitions' M4 and M5 tracks
# must fall on the top's, which lie 0.012 um past every multiple of 0.048 um. A partition at R0 therefore has its
# origin on that multiple, and a mirrored one has its right edge half a track past it.
set track 0.048
set x [expr {$edge}]
set y [expr {ceil($strip / $track) * $track}]
foreach {name orientation width} [list \
    u_tile0 R0 $tile_width u_tile1 R0 $tile_width u_selector R0 $selector_width \
    u_tile2 MY $tile_width u_tile3 MY $tile_width] {
  if {$orientation eq "MY"} {
    set right [expr {round(($x + $width - $track / 2) / $track) * $track + $track / 2}]
    set x [expr {$right - $width}]
  } else {
    set x [expr {round($x / $track) * $track}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set x [expr {$x + $width + $channel}]
}

# QUERY BANK
# The bank stands upright in the strip under the east end of tile 0, between tile 0's south pins and tile 1's, mirrored
# so that its pins face east towards ingress and the sequencer. Stood under tile 1's east end, between the ingress
# cluster and the sequencer (run 06), it split the top's logic in two: 600 nets crossed its 8.4 um, where only M6
# runs free, and global routing overflowed there. Here only tile 0's load and broadcast buses cross it (about 270
# nets). Its M4 pins lie on the top's M4 tracks, and its right edge, like a mirrored tile's, half a track past the
# 0.048 um grid.
set bank ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set bank [$inst getName]
  }
}
set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_right [expr {round(($edge + $tile_width - 5.0 - $track / 2) / $track) * $track + $track / 2}]
set bank_x [expr {$bank_right - $bank_width}]
set bank_y [expr {round(($margin + 1.62) / $track) * $track}]
place_macro -macro_name $bank -location [list $bank_x $bank_y] -orientation MY -exact
