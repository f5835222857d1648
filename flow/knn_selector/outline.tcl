# The specification's outline, fixed at RTL freeze.
set die_width 60.43
set die_height 196.02
source $::env(FLOW_DIR)/partition_outline.tcl
