source $::env(FLOW_DIR)/platform.tcl
read_physical_views
read_verilog $::env(INPUT)
link_design $level
set ::env(MODE) func
read_sdc $root/constraints/$level.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
source $::env(FLOW_DIR)/$level/outline.tcl
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set report [open 2_floorplan.area w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $report "die_um [ord::dbu_to_microns [[$block getDieArea] dx]] [ord::dbu_to_microns [[$block getDieArea] dy]]"
puts $report "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
close $report

# MACROS
source $::env(FLOW_DIR)/$level/macros.tcl

# KEEP-OUTS AND TAPS
# Rows end 2 um short of every macro, and a placement blockage covers the same ring, so that no cell blocks a macro
# pin even before legalization.
set halo 2.16
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set ring [ord::microns_to_dbu $halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] \
      [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]
  }
}
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# CELLS SET BY HAND
set stations $::env(FLOW_DIR)/$level/stations.tcl
if {[file exists $stations]} {
  source $stations
}

write_db $::env(OUTPUT)
