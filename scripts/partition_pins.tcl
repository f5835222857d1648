set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set kit_limit 320.0
suppress_message STA 1212

proc require {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  return $file
}

# TIMING VIEWS
# The partitions' slow views carry each input pin's transition limit, which is read back from the file so that a
# view written without them fails here.
set libs [lsort [glob -nocomplain $::env(LIB_DIR)/ss_*.lib]]
if {[llength $libs] != 15} {
  error "expected 15 ss cell views in $::env(LIB_DIR), found [llength $libs]"
}
foreach macro $::env(MACROS) {
  lappend libs [require $platform/lib/NLDM/$macro.lib]
}
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$::env(ROOT)/build"}]
set limits {}
foreach partition $::env(PARTITIONS) {
  set view [require $views/$partition/final/${partition}_slow.lib]
  lappend libs $view
  set stream [open $view]
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*max_transition : (\S+);} $line -> value]} {
      dict set limits $partition $pin $value
    }
  }
  close $stream
}
foreach lib $libs {
  read_liberty $lib
}

# DESIGN
read_db [require $::env(INPUT)]
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(MODE) func
read_sdc $::env(ROOT)/constraints/$level.sdc
read_spef [require $::env(SPEF)]

# PARTITION INPUTS
set rows {}
set over 0
set pins 0
foreach inst [$block getInsts] {
  set partition [[$inst getMaster] getName]
  if {$partition ni $::env(PARTITIONS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {![dict exists $limits $partition $name]} {
      error "the view of $partition gives no transition limit on $name"
    }
    set limit [expr {min($kit_limit, [dict get $limits $partition $name])}]
    set pin [get_pins "[$inst getName]/$name"]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {![string is double -strict $slew]} {
      error "[$inst getName]/$name has no slew"
    }
    lappend rows [list [$inst getName]/$name $slew $limit [expr {$limit - $slew}]]
    incr pins
    if {$slew > $limit} {
      incr over
    }
  }
}
if {$pins == 0} {
  error "no partition input pins found"
}

# REPORT
set report [open $::env(OUTPUT) w]
puts $report "Partition input slew at SS, against each pin's limit"
puts $report [format "%-40s %9s %9s %9s" pin slew_ps limit_ps margin_ps]
foreach row [lrange [lsort -real -index 3 $rows] 0 19] {
  lassign $row name slew limit margin
  puts $report [format "%-40s %9.1f %9.1f %9.1f" $name $slew $limit $margin]
}
puts $report ""
puts $report "pins $pins"
puts $report "worst_slew_ps [format %.1f [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]]"
puts $report "least_margin_ps [format %.1f [lindex [lsort -real -index 3 $rows] 0 3]]"
puts $report "over_limit $over"
close $report
if {$over} {
  error "$over partition input pins exceed their transition limit"
}
