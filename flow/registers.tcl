# REGISTERS
# Macros and partitions have clock pins of their own and are left out, as are clock gates, which all_registers does
# not return. Returns the clock pin of each register by cell name.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {![[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      dict set pins [get_full_name $instance] $pin
    }
  }
  return $pins
}

# PORT REGISTERS
# Registers that an input reaches or that reach an output. The clock, the reset and the scan enable are left out.
# The reset enters through its own synchronizer, and the enable reaches every scan flop.
proc port_registers {clock_pins} {
  set inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]] && [get_full_name $port] ni {rst_n scan_en}} {
      lappend inputs $port
    }
  }
  set found {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[sta::Pin_is_top_level_port $pin]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pins $name]} {
      dict set found $name 1
    }
  }
  return [dict keys $found]
}
