# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M1 to M6 serve the strip and the channels. M7 drops onto the partitions' M6 straps, and M8 and M9 carry the supply
# from the bumps, each rail on a 50 um grid. Vias from M6 up and between M8 and M9 get a wider cut pitch, because the
# tool's default arrays break the via spacing rules there.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 25.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {knn_tile knn_selector}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# QUERY BANK
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid bank -layers {M4 M5}

pdngen
