# The cluster's tree in its reads of the block: the insertion delay of the
# cores' trees, to which the block's is balanced (design specification,
# section "Clock trees": 350 ps on core_clk, 420 ps on the divided clocks, at
# SS). The scan clock reaches the cores' flops through the same trees. At
# another corner each figure scales as the block's own tree does from SS,
# since the cores' trees are built from the same kit's buffers and wires.
set cluster_reference_corner SS
set cluster_insertion(core_clk) 350
set cluster_insertion(half_clk) 420
set cluster_insertion(quarter_clk) 420
set cluster_insertion(scan_clk) 350

# The edge of the cluster's clock at the block's clock pins, in ps: a leaf of
# the cluster's tree, within the 60 ps that sign-off allows at a clock pin.
# The reads and the latencies that the cluster balances to are taken with it;
# CLUSTER_CLOCK_SLEW in the environment tries another edge.
set cluster_clock_slew 50
set cluster_clock_pins {core_clk scan_clk}
