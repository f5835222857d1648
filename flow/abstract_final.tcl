source $::env(FLOW_DIR)/platform.tcl
read_db $::env(INPUT)
set view [dict get {ss slow ff fast tt typical} $corner]

# CONSTRAINTS
# The view is written without the input driving cell, which would otherwise count into every arc. Port delays count
# from the mean arrival of the built tree.
set ::timing_model 1
set ::clock_tree_built 1
set ::env(MODE) func
read_sdc $root/constraints/$level.sdc
source $platform/setRC.tcl

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef ${level}_$view.spef
read_spef ${level}_$view.spef

# VIEWS
write_timing_model -library_name ${level}_$view -cell_name $level ${level}_$view.lib

# INPUT TRANSITION LIMITS
# The model leaves its pins without a limit, so the top's repair and sign-off would not judge the slew that reaches
# them. Each input pin gets the kit's 320 ps less the slew that its own wire adds on the way to its loads, read here
# with an ideal edge at the pin. The model's constraints are scalar, so the extra delay of a slow edge in the first
# cell inside (up to 100 ps in an HB4xp67 at SS) is seen only by flat timing.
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
set source [open ${level}_$view.lib]
set lines [split [read $source] "\n"]
close $source
set output [open ${level}_$view.lib w]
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
if {$corner eq "ss"} {
  write_partition_lef $level.lef
}

# CLOCK LATENCY
# The mean arrival at the block's registers, which the top's tree allows for at the clock pin.
set total 0.0
set count 0
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  dict for {scene seconds} $corners {
    set total [expr {$total + $seconds}]
    incr count
  }
}
if {$count == 0} {
  error "no register clock arrivals in $level"
}
set report [open ${level}_$view.latency w]
puts $report "mean_arrival_ps [format %.1f [expr {1e12 * $total / $count}]]"
puts $report "registers $count"
close $report
