source $::env(FLOW_DIR)/platform.tcl
load_checkpoint
set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Places pins in list order along one edge, from start upwards or eastwards, each centred on a track. A pin's
# location is its centre, so it is set half a pin length in from the edge to keep the whole shape inside the die.
proc place_row {edge names start pitch} {
  global die_left die_right die_bottom
  set offset 0.012
  set track 0.048
  set depth 0.048
  set position [expr {$offset + ceil(($start - $offset) / $track) * $track}]
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer M4 -location [list [expr {$die_left + $depth}] $position] \
        -pin_size {0.096 0.024} }
      east { place_pin -pin_name $name -layer M4 -location [list [expr {$die_right - $depth}] $position] \
        -pin_size {0.096 0.024} }
      south { place_pin -pin_name $name -layer M5 -location [list $position [expr {$die_bottom + $depth}]] \
        -pin_size {0.024 0.096} }
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

source $::env(FLOW_DIR)/$level/pins.tcl

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

write_db $::env(OUTPUT)
