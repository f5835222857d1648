# INPUT TRANSITION LIMITS
# The model leaves its pins without a limit, so the top's repair and sign-off would not judge the slew that reaches
# them. Each input pin gets the kit's 320 ps less the slew that its own wire adds on the way to its loads, read here
# with an ideal edge at the pin. The model's constraints are scalar, so the extra delay of a slow edge in the first
# cell inside (up to 100 ps in an HB4xp67 at SS) is seen only by flat timing.
proc write_input_limits {lib_file} {
  set kit_limit 320.0
  set limits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set added 0.0
    foreach iterm [$net getITerms] {
      set load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set added [expr {max($added, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    dict set limits [$bterm getName] [expr {floor($kit_limit - $added)}]
  }
  set lowest [tcl::mathfunc::min {*}[dict values $limits]]
  set highest [tcl::mathfunc::max {*}[dict values $limits]]
  set source [open $lib_file]
  set lines [split [read $source] "\n"]
  close $source
  set output [open $lib_file w]
  set pin ""
  set written 0
  foreach line $lines {
    puts $output $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*direction : input;} $line] && [dict exists $limits $pin]} {
      puts $output "      max_transition : [format %.1f [dict get $limits $pin]];"
      dict unset limits $pin
      incr written
    }
  }
  close $output
  if {[dict size $limits]} {
    error "input pins missing from the timing view: [dict keys $limits]"
  }
  puts "input transition limits: $written pins, [format %.1f $lowest] to [format %.1f $highest] ps"
}
