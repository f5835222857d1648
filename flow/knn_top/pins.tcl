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

# SCAN INPUT REPEATERS
# The scan inputs of the partitions enter at the die's corners, up to 260 um from their pins. Each such net gets
# repeaters at a fixed pitch along the strip's bottom rows, then runs north to the pin, so that no segment relies on
# repair alone. They stay FIRM through global placement. Repair may size them but never removes a buffer on these
# nets, which carry no functional timing.
set repeater_pitch 80.0
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set row_height 0.27
set site_width 0.054
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set repeater_y [expr {[ord::dbu_to_microns [$core yMin]] + 8 * $row_height}]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set repeaters 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set pins [lmap iterm [$net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
  if {[llength $pins] != 1} {
    continue
  }
  set pin [lindex $pins 0]
  lassign [$bterm getFirstPinLocation] found port_x port_y
  set port_x [ord::dbu_to_microns $port_x]
  set pin_x [ord::dbu_to_microns [[$pin getBBox] xMin]]
  set span [expr {abs($pin_x - $port_x)}]
  set count [expr {int(ceil($span / $repeater_pitch)) - 1}]
  set step [expr {($pin_x - $port_x) / ($count + 1)}]
  for {set index 1} {$index <= $count + 1 && $span > $repeater_pitch / 2} {incr index} {
    set x [expr {$port_x + $index * $step}]
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set name "scan_repeater_[string map {[ _ ] {}} [$bterm getName]]_$index"
    set buffer [odb::dbInst_create $block $repeater_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect [$pin getNet]
    $pin disconnect
    [$buffer findITerm Y] connect $output
    $pin connect $output
    set y [ord::microns_to_dbu $repeater_y]
    $buffer setOrient [dict get $row_orient $y]
    $buffer setLocation [ord::microns_to_dbu $x] $y
    $buffer setPlacementStatus FIRM
    incr repeaters
  }
}
puts "Scan input repeaters: $repeaters"
