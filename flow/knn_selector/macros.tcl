# The register files stand in two columns of four along the north edge, pins facing the merge logic between them.
# Their pins are all on the LEF's west edge, so the west column is mirrored. Fetch and egress logic fill the south.
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]

# Macro origins sit on multiples of 0.048 um, which puts every M4 pin on an M4 track. The register file is 28 um tall,
# which is no multiple of the pitch, so each origin is rounded down again.
set track 0.048
set top [expr {floor($top / $track) * $track}]

set lists {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend lists [$inst getName]
  }
}
set lists [lsort -dictionary $lists]

# COLUMNS
# A strip at each side edge, too narrow for rows, takes the side pins up to M6 over the columns.
set regfile_width 8.36
set regfile_height 28.0
set strip 2.7
set west_x [expr {$left + $strip}]
set east_x [expr {$right - $strip - $regfile_width}]

set y $top
foreach name [lrange $lists 0 3] {
  set y [expr {floor(($y - $regfile_height) / $track + 1e-6) * $track}]
  place_macro -macro_name $name -location [list $west_x $y] -orientation MY -exact
}
set y $top
foreach name [lrange $lists 4 7] {
  set y [expr {floor(($y - $regfile_height) / $track + 1e-6) * $track}]
  place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
}
