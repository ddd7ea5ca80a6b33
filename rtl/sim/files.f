rtl/sim/fakeregfile_128x64.sv
rtl/sim/kit_cells.sv
rtl/sim/kit_logic_cells.sv
rtl/sim/kit_mux_cells.sv
