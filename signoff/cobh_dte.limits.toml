kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["half_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.067]

[[timing.clock]]
name = ["quarter_clk"]
modes = ["func"]
period_ns = 4.444
uncertainty_ns = [0.008, 0.133]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["ret*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["div_sync"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["trace_valid", "trace_data", "trace_ready"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[goal]]
figure = "bench_dictionary_rate_pct"
min = 100

[[goal]]
figure = "bench_trace_rate_pct"
min = 100

# outline at RTL freeze: 53% starting utilization of the scan netlist and macros, 1.4:1
[[goal]]
figure = "die_area_um2"
max = 31100
