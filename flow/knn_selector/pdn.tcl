source $::env(FLOW_DIR)/partition_pdn.tcl

# REGISTER FILE GRID
# Each list register file draws about 10 mA. Its own M5 straps, seven or eight a rail across it, take that from
# its M4 bars up to the core's M6.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells $::env(MACROS) -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen
