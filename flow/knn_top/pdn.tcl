# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M1 to M6 serve the strip and the channels, with the partitions' own pitches. M7 drops onto the partitions' M6
# straps, and M8 and M9 spread the supply from the bumps. Vias from M6 up and between M8 and M9 get a wider cut
# pitch, because the tool's default arrays break the via spacing rules there.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The drop analysis feeds a partition's current into the midpoint of each of its M6 supply pins. The partitions'
# centre lines are 109.54 and 89.85 um apart, 11 and 9 times the M7 pitch of 9.97 um, so with this offset each one
# has a pair within 0.2 um (VSS west of it, VDD east).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 9.97 -offset 4.519

# M8 and M9 straps are at the layers' maximum width of 2 um. M8 has one of each rail every 10 um. M9 runs in pairs
# every 12.5 um, VSS 3 um west of VDD, so that every fourth strap of a rail lies under a bump column (VDD at
# x = 7.94 um, VSS at x = 30.54 um, then every 50 um), 0.3 um off its centre line.
add_pdn_stripe -grid top -layer M8 -nets VDD -width 2.0 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid top -layer M8 -nets VSS -width 2.0 -pitch 10.0 -offset 10.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 12.5 -offset 4.7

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
