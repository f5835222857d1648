# Breaks a global-placed tile in four ways that the stage checks and the log check must each report.
source $::env(FLOW_DIR)/platform.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]

# Constraints that lost the budget of the row outputs
set stream [open $root/constraints/knn_tile.sdc]
set text [read $stream]
close $stream
regsub -all -line {^set_output_delay .*row_valid row_data.*$} $text {} text
set stream [open bad_stage.sdc w]
puts $stream $text
close $stream
set ::env(MODE) func
read_sdc bad_stage.sdc

# A constraint on a port that does not exist
set_input_delay 100 -clock clk [get_ports no_such_port]

# A supply pin off its net
set victim [lindex [$block getInsts] 0]
foreach iterm [$victim getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
  }
}

# Two macros on top of each other
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign [[lindex $macros 0] getOrigin] x y
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setOrigin $x $y
[lindex $macros 1] setPlacementStatus FIRM

source $::env(FLOW_DIR)/stage_checks.tcl
