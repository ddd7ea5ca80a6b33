# chains and their ports
set chain_count 16
set scan_in_port scan_in
set scan_out_port scan_out
set chain_file scan_chains.txt

# clock trees: registers behind other clock gates belong to the tree of the gate's clock
set root_tree core_clk
set tree_roots {
    half_clk u_clocks.u_half_gate.u_icg
    quarter_clk u_clocks.u_quarter_gate.u_icg
}

# each first stage is followed in its chain by the stage that it feeds
set synchronizer_first_stages {u_*_reset_sync.stage1_n*}

# lockup latch, open while the launching clock is low
set lockup_master DLLx1_ASAP7_75t_R

# order within a strip: bands of four rows, walked in alternate directions
set order_band 1.08
