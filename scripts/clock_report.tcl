set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
set reports $::env(REPORTS)
set view [dict get {ss slow ff fast} $corner]
suppress_message STA 1212

proc require {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  return $file
}

proc midway {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e9} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values what} {
  if {![llength $values]} {
    error "no $what to measure"
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

# TIMING VIEWS
set libs [lsort [glob -nocomplain $::env(LIB_DIR)/${corner}_*.lib]]
if {[llength $libs] != 15} {
  error "expected 15 $corner cell views in $::env(LIB_DIR), found [llength $libs]"
}
foreach macro $::env(MACROS) {
  lappend libs [require $platform/lib/NLDM/$macro.lib]
}
foreach partition $::env(PARTITIONS) {
  lappend libs [require $::env(ROOT)/build/$partition/final/${partition}_$view.lib]
}
foreach lib $libs {
  read_liberty $lib
}

# PARTITION REPORTS
# The top is measured against each partition's own mean arrival at its port registers, from that partition's
# report at the same corner.
set inside {}
foreach partition $::env(PARTITIONS) {
  set stream [open [require $reports/clock_${partition}_$corner.txt]]
  set text [read $stream]
  close $stream
  if {![regexp -line {^port_mean_ps (\S+)$} $text -> mean]} {
    error "$reports/clock_${partition}_$corner.txt gives no port_mean_ps"
  }
  dict set inside $partition $mean
}

# CHECKPOINT
read_db [require $::env(INPUT)]
set block [ord::get_db_block]

# PARASITICS
# A routed database is extracted. Before routing the wires are estimated from placement, the clock's on M5 as in
# the flow, which is good enough to develop against but not to budget from.
source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # The timer takes the extraction only through a SPEF.
  set spef [file join $reports clock_${level}_$corner.spef]
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics placement
}

# CONSTRAINTS
set ::MODE func
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/$level.sdc
set_propagated_clock [all_clocks]

# REGISTERS
source $::env(ROOT)/flow/registers.tcl
set arrivals [register_clock_pins]
if {![dict size $arrivals]} {
  error "$level has no register"
}

# A tree is built when no register hangs on a clock port's own net and the registers are driven by buffers or
# inverters rather than by the port or a clock gate.
set on_port 0
set buffered 0
foreach pin [dict values $arrivals] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    error "[get_full_name $pin] is on no net"
  }
  if {[llength [$net getBTerms]]} {
    incr on_port
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set cell [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]]
    if {[llength $cell] && ([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])} {
      incr buffered
    }
  }
}
if {$on_port || !$buffered} {
  error "the clock tree is missing or incomplete: $on_port registers sit on a clock port's net and $buffered of\
    [dict size $arrivals] are driven by a tree buffer"
}

proc registers_of {pins} {
  global arrivals
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $arrivals $name]} {
      dict set found $name 1
    }
  }
  return [dict keys $found]
}

set port_registers [port_registers $arrivals]

# ARRIVALS
set times {}
dict for {name pin} $arrivals {
  dict set times $name [midway $pin]
}
set port_times [lmap name $port_registers { dict get $times $name }]
lassign [spread [dict values $times] "register of $level"] count minimum mean maximum
lassign [spread $port_times "port register of $level"] port_count port_minimum port_mean port_maximum
set offset 0
set furthest ""
foreach name $port_registers {
  if {abs([dict get $times $name] - $mean) >= $offset} {
    set offset [expr {abs([dict get $times $name] - $mean)}]
    set furthest $name
  }
}

set figures [dict create \
  register_count $count \
  register_min_ps $minimum \
  register_mean_ps $mean \
  register_max_ps $maximum \
  register_skew_ps [expr {$maximum - $minimum}] \
  port_register_count $port_count \
  port_min_ps $port_minimum \
  port_mean_ps $port_mean \
  port_max_ps $port_maximum \
  port_skew_ps [expr {$port_maximum - $port_minimum}] \
  port_offset_ps $offset]

set table [list \
  "Clock arrival at the registers of $level, $corner corner, func mode, parasitics from $parasitics." \
  "Each arrival is taken midway between the early and the late one, in ps." \
  "" \
  [format "%-16s %7s %8s %8s %8s %8s" group count min mean max skew] \
  [format "%-16s %7d %8.1f %8.1f %8.1f %8.1f" "all registers" $count $minimum $mean $maximum \
    [expr {$maximum - $minimum}]] \
  [format "%-16s %7d %8.1f %8.1f %8.1f %8.1f" "port registers" $port_count $port_minimum $port_mean \
    $port_maximum [expr {$port_maximum - $port_minimum}]] \
  "" \
  [format "Port register furthest from the mean of all: %s, %.1f ps away." $furthest $offset]]

# PARTITION BOUNDARIES
# A partition's registers see the clock at its clk pin plus its own insertion delay. Against the top's registers
# that face it, that is the skew across the boundary, and likewise between partitions wired to each other.
set instances {}
dict for {partition mean} $inside {
  set found [get_cells -quiet -filter "ref_name == $partition" *]
  if {![llength $found]} {
    error "$level holds no instance of $partition"
  }
  foreach instance $found {
    dict set instances [get_full_name $instance] [list $partition $mean]
  }
}

if {[dict size $instances]} {
  lappend table "" [format "%-11s %8s %8s %8s %7s %8s %8s" partition clk_pin inside boundary facing facing_mean skew]
}
set boundaries {}
set neighbours {}
dict for {instance entry} $instances {
  lassign $entry partition own
  set clock_pin [midway [get_pins $instance/clk]]
  set boundary [expr {$clock_pin + $own}]
  dict set boundaries $instance $boundary

  # The fan-in search crashes on a supply pin, so only connected signal pins are searched.
  set into {}
  set out_of {}
  foreach iterm [[$block findInst $instance] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || $name in {clk rst_n scan_en}} {
      continue
    }
    set pin [get_pins $instance/$name]
    if {[$iterm isInputSignal]} {
      lappend into $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend out_of $pin
    }
  }
  set ends [get_fanout -from $out_of -endpoints_only -flat]
  set facing [registers_of [concat $ends [get_fanin -to $into -startpoints_only -flat]]]
  foreach pin $ends {
    if {[$pin is_top_level_port]} {
      continue
    }
    set other [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $instances $other] && $other ne $instance} {
      dict set neighbours [lsort [list $instance $other]] 1
    }
  }
  lassign [spread [lmap name $facing { dict get $times $name }] "register of $level facing $instance"] \
    facing_count facing_min facing_mean facing_max
  set skew [expr {$boundary - $facing_mean}]
  dict set figures ${instance}_clk_pin_ps $clock_pin
  dict set figures ${instance}_inside_ps $own
  dict set figures ${instance}_boundary_ps $boundary
  dict set figures ${instance}_facing_count $facing_count
  dict set figures ${instance}_facing_mean_ps $facing_mean
  dict set figures ${instance}_skew_ps $skew
  lappend table [format "%-11s %8.1f %8.1f %8.1f %7d %8.1f %8.1f" $instance $clock_pin $own $boundary \
    $facing_count $facing_mean $skew]
}
foreach pair [lsort [dict keys $neighbours]] {
  lassign $pair first second
  set skew [expr {[dict get $boundaries $first] - [dict get $boundaries $second]}]
  dict set figures ${first}_${second}_skew_ps $skew
  lappend table [format "%s against %s, wired directly: %.1f ps" $first $second $skew]
}

# REPORT
set output $reports/clock_${level}_$corner.txt
file mkdir $reports
set stream [open $output.tmp w]
dict for {name value} $figures {
  puts $stream "$name [expr {[string is integer -strict $value] ? $value : [format %.1f $value]}]"
}
puts $stream ""
puts $stream [join $table \n]
close $stream
file rename -force $output.tmp $output
puts [join $table \n]
