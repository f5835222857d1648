# PARTITIONS
# Tiles 2 and 3 are mirrored, so that every tile's inner edge faces the selector. Origins sit on the 0.048 um grid
# of the M4 and M5 tracks, which keeps each partition's pins on the top's tracks.
set track 0.048
set x [expr {$edge}]
set y $strip
foreach {name orientation width} [list \
    u_tile0 R0 $tile_width u_tile1 R0 $tile_width u_selector R0 $selector_width \
    u_tile2 MY $tile_width u_tile3 MY $tile_width] {
  set x [expr {round($x / $track) * $track}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set x [expr {$x + $width + $channel}]
}

# QUERY BANK
# The bank stands upright in the strip under tile 1, pins facing west towards ingress and the sequencer.
set bank ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set bank [$inst getName]
  }
}
set bank_x [expr {round(($edge + 2 * $tile_width + $channel - 12.0) / $track) * $track}]
set bank_y [expr {round(($margin + 1.62) / $track) * $track}]
place_macro -macro_name $bank -location [list $bank_x $bank_y] -orientation R0 -exact
