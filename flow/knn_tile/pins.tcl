# Side buses of neighbouring tiles meet end to end: the outer feedthrough pins of a near tile sit at the height of the
# own fetch pins of its far tile, and the selector takes the same heights on both its edges.
set side_pitch 0.144
set fetch_y 58.0
set feedthrough_y 102.0

# INNER EDGE
place_row east [concat req_valid [bits req_addr 8] row_valid [bits row_data 192]] $fetch_y $side_pitch
place_row east [concat ft_req_in_valid [bits ft_req_in_addr 8] ft_row_out_valid [bits ft_row_out_data 192]] \
  $feedthrough_y $side_pitch

# OUTER EDGE
place_row west [concat ft_req_out_valid [bits ft_req_out_addr 8] ft_row_in_valid [bits ft_row_in_data 192]] \
  $fetch_y $side_pitch

# SOUTH EDGE
# Load and broadcast enter under the array channel, with the clock between them.
set south_pitch 0.096
set load_pins [concat scan_in\[0\] scan_out\[0\] rst_n load_valid [bits load_word 2] [bits load_addr 8] [bits load_data 128]]
set broadcast_pins [concat bcast_valid bcast_ctrl_first bcast_ctrl_last bcast_ctrl_norm bcast_ctrl_pad \
  [bits bcast_ctrl_dim 4] [bits bcast_ctrl_pass 8] bcast_ctrl_read [bits bcast_ctrl_read_addr 8] \
  [bits bcast_ctrl_read_word 2] [bits bcast_ctrl_read_column 2] [bits bcast_data 64] scan_en scan_in\[1\] scan_out\[1\]]
set x [expr {$die_left + 14.0}]
set x [place_row south $load_pins $x $south_pitch]
set x [place_row south clk [expr {$x + 1.0}] $south_pitch]
place_row south $broadcast_pins [expr {$x + 1.0}] $south_pitch
