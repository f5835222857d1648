# Procedures that the ECO stage's sessions share: the slack and slew around the detailed route, and a signature of
# each net's wires, so that the session after the route can tell which nets the router laid again.

proc load_slews {} {
  set slews {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    dict set slews [get_full_name $pin] [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $slews
}

proc worst_slew {slews} {
  set worst {0 none}
  dict for {pin slew} $slews {
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew $pin]
    }
  }
  return $worst
}

proc route_point {report name} {
  mode func
  foreach {corner delay key} {slow max wns slow min hold fast min hold} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
    puts $report "${name}_${corner}_${key}_ps [format %.1f $slack]"
  }
  set slews [load_slews]
  lassign [worst_slew $slews] slew pin
  puts $report "${name}_worst_slew_ps [format %.1f $slew] $pin"
  return $slews
}

# A CRC of each routed net's wire shapes (opcodes, points and layers), by net name.
proc wire_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      lappend shapes $opcode [$decoder getPoint] [expr {$layer eq "NULL" ? "" : [$layer getName]}]
    }
    dict set signatures [$net getName] [zlib crc32 $shapes]
  }
  return $signatures
}

proc write_state {file state} {
  set handle [open $file w]
  puts $handle $state
  close $handle
}

proc read_state {file} {
  set handle [open $file]
  set state [string trim [read $handle]]
  close $handle
  return $state
}
