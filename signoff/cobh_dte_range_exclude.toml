# Revision 2 of the block: the sources patched by eco/range_exclude under build/,
# and the layout that the ECO makes from release 1.3's routed database
include = "signoff/cobh_dte.limits.toml"
design = "$eco_dir/design.json"
patience = 3

# a run may point these at a saved build with -D
[vars]
eco_dir = "build/eco/range_exclude"
synth_dir = "build/eco/range_exclude/synth"
layout_dir = "build/eco/range_exclude/layout"

[files]
synth = "$synth_dir/cobh_dte.v"
def = "$layout_dir/final.def"
gds = "$layout_dir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the tester's budgets in shift mode, a quarter of the scan_clk period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# the chain ends in functional mode, half a core_clk period each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The layout reads the kit's abstract with its M4 supply stripes started at
# the wide-metal spacing from the pins (flow/macro_abstract.py).
[[macro]]
name = "fakeregfile_128x64"
lef = "build/layout/abstracts/fakeregfile_128x64.lef"
model = ["$eco_dir/src/rtl/sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave handles each beat as a single transfer and ignores protection and locking, as the interface states; htrans[1] alone tells an active transfer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "trace_rst_n", "dbg_rst_n"]
modes = ["func"]
reason = "each reset is asynchronous at its pin and released through a two-stage synchronizer on its own clock"

# The checks bound inside the queue, the packer and the lane clock gate reach
# inside the design, which the main bench may not, so they run in this one.
# The mutant check runs this bench on flat netlists too, where the counters
# run's preload has no lane to act in, so that run stays in the simulator bench.
[[extra_bench]]
top = "cobh_dte_tb"
files = ["$eco_dir/src/tb/dte_tb_pkg.sv", "$eco_dir/src/tb/cobh_dte_tb.sv", "$eco_dir/src/tb/dte_queue_checks.sv", "$eco_dir/src/tb/dte_packer_checks.sv", "$eco_dir/src/tb/dte_lane_checks.sv"]
plusargs = ["+test=enable", "+test=workload", "+test=stall"]
timescale = "1ns/1ps"

# the bench's own checks, each failing on its deliberate fault in the simulator
# bench, which builds the bound checkers in

# The ECO starts from release 1.3's final layout as make rebuilds it.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # the gates that merged the range hits into each lane's selected term, left without loads
    "_086431_", "_094604_", "_094605_", "_094654_", "_094835_", "_095317_", "_102080_", "_102126_", "_102129_", "rebuffer2147",
    # the exclude registers join the quarter_clk leaf of the range enables
    "u_debug.range0_exclude$_DFFE_PP_", "u_debug.range1_exclude$_DFFE_PP_",
]
reason = "revision 2 replaces each lane's selected term, so its old merging gates lose their loads and are removed, and adds the two exclude registers to the quarter_clk leaf of the range enables and to their scan chain"

# No cell of release 1.3 moves. The logic change adds 49 cells (16 in the
# slave, 3 for the read data, 3 to 6 in each lane) and the repairs a few hold
# cells, well within 300.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300

# The change touches the pins of 98 nets and the repairs about 4 more; the
# router may move at most one neighbour for each, so 2 x 102, rounded down.
[[goal]]
figure = "nets_rerouted"
max = 200
