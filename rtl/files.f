rtl/dte_pkg.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/reset_sync.sv
rtl/ram_128x64.sv
rtl/dte_clocks.sv
rtl/dte_ingress.sv
rtl/dte_dict.sv
rtl/dte_queue.sv
rtl/dte_format.sv
rtl/dte_packer.sv
rtl/dte_lane.sv
rtl/dte_fifo.sv
rtl/dte_out.sv
rtl/dte_debug.sv
rtl/cobh_dte.sv
