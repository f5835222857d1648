source $::env(FLOW_DIR)/platform.tcl
load_checkpoint
set block [ord::get_db_block]

# SETTINGS
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
source $::env(FLOW_DIR)/dont_use.tcl
set_dont_use $dont_use

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_replace.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Cells that the floorplan set by hand are released for legalization.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# SUPPLIES AND CHECKS
# Scan replacement and repair add cells whose supply pins are on no net until the rules are applied again.
global_connect
source $::env(FLOW_DIR)/stage_checks.tcl

report_design_area
write_db $::env(OUTPUT)
