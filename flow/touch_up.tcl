source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/modes.tcl

# THRESHOLD-VOLTAGE TOUCH-UP
# Repair reads the nets it changed from their global routes, and their routed wires differ: after the ECO's route a
# scan hop on the selector lost 12 ps of hold (run 10) and a merge path 9 ps of setup (run 11). The last misses are
# mended here on the extracted routed level by moving cells between SLVT, LVT and RVT. These share footprint and
# pins, so no wire changes. Extraction rewrites the session's wires, so the swaps go into the input database in a
# session of their own at the end.
read_extracted 6_5_touch_before
reports 6_5_touch_before

set setup_margin 5
set hold_margin 10
set swapped {}
set original {}
set shift_pins {}
set log [open 6_5_touch.swaps w]

proc other_vt {master step} {
  set order {_R _L _SL}
  if {![regexp {^(.*_ASAP7_75t)(_R|_L|_SL)$} $master -> base vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $base[lindex $order $index]
}

proc swap {inst master} {
  global swapped original log
  if {![dict exists $original [$inst getName]]} {
    dict set original [$inst getName] [[$inst getMaster] getName]
  }
  puts $log "$::MODE [$inst getName] [[$inst getMaster] getName] $master"
  $inst swapMaster [[ord::get_db] findMaster $master]
  dict set swapped [$inst getName] $master
}

# Moves the cell of a pin one Vt step (faster for 1, slower for -1). Returns the cell and its former master, or
# nothing at the end of the range.
proc step_vt {pin step} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  set other [other_vt $master $step]
  if {$other eq ""} {
    return {}
  }
  swap $inst $other
  return [list $inst $master]
}

# Driver pins of each path under the target, the largest stage delay first and the launching register last. Path
# ends go stale at the first swap, so they are read out before any.
proc failing_paths {delay target} {
  set paths {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $target] {
    set stages {}
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
        lappend stages [list [get_full_name $pin] [expr {$previous eq "" ? 0 : $arrival - $previous}]]
      }
      set previous $arrival
    }
    lappend paths [lmap stage [lsort -real -decreasing -index 1 $stages] {lindex $stage 0}]
  }
  return $paths
}

# Hold: a cell on the path moves to a slower Vt while setup through it keeps its margin. Setup: a logic cell moves
# to a faster Vt while hold through it keeps its margin; registers stay, since their outputs also launch scan hops.
proc touch_up {delay} {
  global setup_margin hold_margin shift_pins
  set target [expr {$delay eq "min" ? $hold_margin : $setup_margin}]
  set step [expr {$delay eq "min" ? -1 : 1}]
  set swaps 0
  for {set round 0} {$round < 20} {incr round} {
    set paths [failing_paths $delay $target]
    set progress 0
    foreach drivers $paths {
      foreach name $drivers {
        set pin [get_pins $name]
        if {$delay eq "max" && [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [get_property [get_cells -of_objects $pin] ref_name]]} {
          continue
        }
        set before [get_property $pin slack_max]
        set stepped [step_vt $pin $step]
        if {![llength $stepped]} {
          continue
        }
        lassign $stepped inst master
        if {$delay eq "min"} {
          set kept [expr {[get_property $pin slack_max] >= $setup_margin}]
        } else {
          set kept [expr {[get_property $pin slack_max] > $before && [get_property $pin slack_min] >= $hold_margin}]
        }
        if {!$kept} {
          swap $inst $master
          continue
        }
        dict set shift_pins [$inst getName] $name
        incr swaps
        set progress 1
        break
      }
    }
    if {!$progress} {
      break
    }
  }
  set left [llength [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]]
  puts "$::MODE $delay: $swaps cells swapped, [llength $paths] endpoints under $target ps at the last round,\
    $left under 0"
}

# SLEW
# Repair worked to 15 ps under the Liberty limit on global-route wires, and a long routed net can still reach it. Its
# driver moves to a faster Vt while hold through the driver keeps its margin.
set slew_limit 320
set slew_margin 10
proc mend_slew {} {
  global slew_limit slew_margin hold_margin
  set drivers {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $slew_limit - $slew_margin} {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name $driver] 1
      }
    }
  }
  set swaps 0
  foreach name [dict keys $drivers] {
    set pin [get_pins $name]
    set stepped [step_vt $pin 1]
    if {![llength $stepped]} {
      continue
    }
    lassign $stepped inst master
    if {[get_property $pin slack_min] < $hold_margin} {
      swap $inst $master
      continue
    }
    incr swaps
  }
  puts "slew: [dict size $drivers] drivers of pins within $slew_margin ps of the limit, $swaps swapped"
}

# PORT REGISTER CLOCKS
# The port skew bound is 5% of the period about the mean arrival of all registers. A leaf buffer that clocks a port
# register later than the bound less 5 ps moves to a faster Vt, and its parent after it if needed, while setup and
# hold at the leaf's registers keep their margins. Late arrivals at SS are compared, which overstates the midway
# figure by the 5% derate.
source $::env(FLOW_DIR)/registers.tcl
set port_skew_bound [expr {0.05 * [get_property [get_clocks clk] period]}]
proc clock_pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_driver {pin} {
  return [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

proc mend_port_clocks {} {
  global port_skew_bound setup_margin hold_margin
  set clock_pins [register_clock_pins]
  set port_registers [port_registers $clock_pins]
  set swaps 0
  for {set round 0} {$round < 2} {incr round} {
    set arrivals [lmap pin [dict values $clock_pins] {clock_pin_arrival $pin}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set buffers {}
    foreach name $port_registers {
      set pin [dict get $clock_pins $name]
      if {[clock_pin_arrival $pin] - $mean > $port_skew_bound - 5} {
        set output [clock_driver $pin]
        if {$round == 1} {
          set output [clock_driver [get_pins -of_objects [get_cells -of_objects $output] -filter "direction == input"]]
        }
        dict set buffers [get_full_name $output] $output
      }
    }
    puts "port clocks, round $round: mean [format %.1f $mean] ps, [dict size $buffers] clock buffers to speed up"
    dict for {name output} $buffers {
      set stepped [step_vt $output 1]
      if {![llength $stepped]} {
        continue
      }
      lassign $stepped buffer master
      set kept 1
      foreach cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] {
        foreach pin [get_pins -of_objects $cell] {
          if {[get_property $pin is_clock]} {
            continue
          }
          set slack [get_property $pin [expr {[get_property $pin direction] eq "input" ? "slack_max" : "slack_min"}]]
          set margin [expr {[get_property $pin direction] eq "input" ? $setup_margin : $hold_margin}]
          if {[string is double -strict $slack] && $slack < $margin} {
            set kept 0
          }
        }
      }
      if {!$kept} {
        swap $buffer $master
        continue
      }
      incr swaps
    }
  }
  puts "port clocks: $swaps clock buffers swapped"
}

# SWAPS
# Setup and hold in func first. Shift times only the scan hops, so each of its swaps is checked again for setup in
# func and undone if that misses.
mode func
mend_slew
mend_port_clocks
touch_up max
touch_up min
set func_swaps $swapped
mode shift
touch_up min
mode func
dict for {name master} $swapped {
  if {[dict exists $func_swaps $name] && [dict get $func_swaps $name] eq $master} {
    continue
  }
  if {[get_property [get_pins [dict get $shift_pins $name]] slack_max] < $setup_margin} {
    set inst [[ord::get_db_block] findInst $name]
    swap $inst [expr {[dict exists $func_swaps $name] ? [dict get $func_swaps $name] : [dict get $original $name]}]
  }
}
close $log

set script [open 6_5_touch_swaps.tcl w]
puts $script "read_db [list $::env(INPUT)]"
puts $script {set block [ord::get_db_block]}
dict for {name master} $swapped {
  puts $script "\[\$block findInst [list $name]\] swapMaster \[\[ord::get_db\] findMaster $master\]"
}
puts $script "write_db [list $::env(OUTPUT)]"
close $script
exec openroad -no_init -exit -threads 1 -log 6_5_touch_swaps.log 6_5_touch_swaps.tcl >@ stdout 2>@ stderr

# TIMING AFTER THE SWAPS
reports 6_5_touch
