source $::env(FLOW_DIR)/partition_pdn.tcl

# SRAM GRID
# The core's M5 straps run on over every SRAM and drop onto its M4 supply bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACROS) -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
