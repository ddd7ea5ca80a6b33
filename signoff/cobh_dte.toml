include = "signoff/cobh_dte.limits.toml"
design = "design.json"
patience = 3

# a run may point these at a saved build with -D
[vars]
synth_dir = "build/synth"
layout_dir = "build/layout"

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
lef = "$layout_dir/abstracts/fakeregfile_128x64.lef"
model = ["rtl/sim/fakeregfile_128x64.sv"]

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
files = ["tb/dte_tb_pkg.sv", "tb/cobh_dte_tb.sv", "tb/dte_queue_checks.sv", "tb/dte_packer_checks.sv", "tb/dte_lane_checks.sv"]
plusargs = ["+test=enable", "+test=workload", "+test=stall"]
timescale = "1ns/1ps"

# the bench's own checks, each failing on its deliberate fault in the simulator
# bench, which builds the bound checkers in

[[fault]]
name = "filter_overflow_early"
patch = "tests/faults/filter_overflow_early.patch"
command = "make bench-run RUN=overflow"
says = "without a cause"

[[fault]]
name = "lane_gate_open"
patch = "tests/faults/lane_gate_open.patch"
command = "make bench-run RUN=enable"
says = "lane gate check: lane 5 clock still runs"

[[fault]]
name = "packer_empty_group"
patch = "tests/faults/packer_empty_group.patch"
command = "make bench-run RUN=workload"
says = "packer check: empty record group"

[[fault]]
name = "packer_grant_without_word"
patch = "tests/faults/packer_grant_without_word.patch"
command = "make bench-run RUN=workload"
says = "packer check: grant without an offered word"

[[fault]]
name = "queue_pop_empty"
patch = "tests/faults/queue_pop_empty.patch"
command = "make bench-run RUN=workload"
says = "queue check: pop from an empty queue"

[[fault]]
name = "queue_push_full"
patch = "tests/faults/queue_push_full.patch"
command = "make bench-run RUN=stall"
says = "queue check: push into a full queue"

[[fault]]
name = "restart_keeps_w"
patch = "tests/faults/restart_keeps_w.patch"
command = "make bench-run RUN=sequences"
says = "expected miss mask 0x01 xor 0x0000000000000001, seen hit in way 1"

[[fault]]
name = "restart_slot_from_u"
patch = "tests/faults/restart_slot_from_u.patch"
command = "make bench-run RUN=sequences"
says = "expected miss mask 0x01 xor 0x0000000000000001, seen hit in way 1"

[[fault]]
name = "skid_held_at_disable"
patch = "tests/faults/skid_held_at_disable.patch"
command = "make bench-run RUN=disable_skid"
says = "are not accounted for"

[[fault]]
name = "drops_cleared_at_disable"
patch = "tests/faults/drops_cleared_at_disable.patch"
command = "make bench-run RUN=disable_skid"
says = "are not accounted for"

[[fault]]
name = "drop_counter_bit21"
patch = "tests/faults/drop_counter_bit21.patch"
command = "make bench-run RUN=counters"
says = "lane 2: DROPS expected 0x002000"

[[fault]]
name = "rank_compare"
patch = "tests/faults/rank_compare.patch"
command = "make bench-run RUN=byte_ranks"
says = "seen miss mask 0x"
