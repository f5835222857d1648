# STAGE CHECKS
# The stage stops here, before its checkpoint is written, if timing, macros or supplies are broken.
set failures {}

# Unconstrained endpoints
if {![check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops]} {
  lappend failures "check_setup found unconstrained endpoints, unclocked registers or loops"
}

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$unconnected > 5} {
  lappend failures "[expr {$unconnected - 5}] more supply pins are on no net"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "STAGE CHECK FAILED: $failure"
  }
  error "stage checks failed: [llength $failures]"
}
puts "stage checks passed: [llength $macros] macros, every supply pin connected, no unconstrained endpoint"
