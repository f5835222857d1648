# Row buses enter at the heights of the tiles' side pins. A near tile's own fetch meets the first range and the
# feedthrough that carries its far tile meets the second.
set side_pitch 0.144
set fetch_y 58.0
set feedthrough_y 102.0

# WEST EDGE
place_row west [concat req1_valid [bits req1_addr 8] row1_valid [bits row1_data 192]] $fetch_y $side_pitch
place_row west [concat req0_valid [bits req0_addr 8] row0_valid [bits row0_data 192]] $feedthrough_y $side_pitch

# EAST EDGE
place_row east [concat req2_valid [bits req2_addr 8] row2_valid [bits row2_data 192]] $fetch_y $side_pitch
place_row east [concat req3_valid [bits req3_addr 8] row3_valid [bits row3_data 192]] $feedthrough_y $side_pitch

# SOUTH EDGE
# Sequencer ports to the west of the clock and egress to the east, towards the top's egress.
set south_pitch 0.096
set sequencer_pins [concat scan_in\[0\] scan_out\[0\] rst_n seq_block_valid [bits seq_block_count 11] \
  [bits seq_block_k 6] seq_block_empty seq_ready seq_drained seq_block_done]
set egress_pins [concat eg_valid eg_ready eg_last [bits eg_data 128] scan_en scan_in\[1\] scan_out\[1\]]
set x [expr {$die_left + 4.0}]
set x [place_row south $sequencer_pins $x $south_pitch]
set x [place_row south clk [expr {$x + 1.0}] $south_pitch]
place_row south $egress_pins [expr {$x + 1.0}] $south_pitch
