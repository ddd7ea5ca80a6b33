# dictionary and FIFO macros
set way_pattern {u_lane\[([0-7])\]\.u_dict\.u_way\[([01])\]}
set fifo_pattern {u_out\.u_fifo\.u_ram\[([01])\]}
set ingress_pattern {^u_lane\[[0-7]\]\.u_ingress\.}

# keep-outs; both outer sides of a stack carry pins, and get the wider one
set pin_side_halo 3.24
set halo 1.08

# macro origins on a common multiple of the row height and the M4 pitch
set macro_grid_y 2.16

# least gap between the partners of a pair, the M1 to M3 spacing
set pair_spacing 0.018
