# Every pin is on the south edge, placed from the same list as the table in the floorplan notes.
set die_centre [expr {($die_left + $die_right) / 2}]
set order [open $::env(ROOT)/flow/knn_top/pin_order.txt]
while {[gets $order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields group anchor offset pitch
  set names {}
  foreach item [lrange $fields 4 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $item
    }
  }
  set length [expr {([llength $names] - 1) * $pitch}]
  switch $anchor {
    west { set start [expr {$die_left + $offset}] }
    centre { set start [expr {$die_centre + $offset}] }
    east { set start [expr {$die_right - $offset - $length}] }
  }
  place_row south $names $start $pitch
}
close $order
