# tree cells
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set macro_clock_buffer BUFx8_ASAP7_75t_L
set crossing_clock_buffer BUFx8_ASAP7_75t_L
set clock_wire_layer M5

# Slew on the estimate that a net of the tree may reach when a macro buffer
# joins it, in ps; the routed tree came out up to 20 ps slower.
set clock_slew_aim 40

# sinks behind the divider gates
set divided_gates {
    half_clk u_clocks.u_half_gate.u_icg
    quarter_clk u_clocks.u_quarter_gate.u_icg
}
set macro_clock_pins {rclk wclk}

# insertion from the clock port at SS, in ps
set insertion_target(core_clk) 350
set insertion_target(divided) 410
set macro_lead 40

# The registers at each end of a crossing between core_clk and a divided
# clock stay within 80 ps of each other; 20 ps of that is kept for routing.
set crossing_budget 60

# repair after the tree
set setup_margin 0
set hold_margin 10
set shift_hold_margin 15
set port_buffer BUFx4_ASAP7_75t_R
set cell_padding 1

# root of the tree
set clock_root_mux u_clocks.u_root_mux.u_mux

# cells of hold repair; none leaves the choice to the repair's usual buffers
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# scan chains stitched again on the built tree, and the file of their new order
set restitch_chains 1
set tree_chain_file scan_chains_tree.txt

# Slew on the placement estimate above which a tree buffer becomes the
# largest clock buffer, and above which the far loads of a tree net get a
# buffer of their own, in ps; the routed tree came out about 13 ps faster
# than the estimate at the slowest far loads, but not at loads slowed by a
# weak driver. A split limit of 0 changes neither.
set clock_slew_resize 50
set clock_slew_split 60
