# times in ps, loads in fF

# core_clk
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# half_clk
set half_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_half_gate*]
# inner pin: the half_clk gate passes every second core_clk pulse, high for one core_clk phase
create_generated_clock -name half_clk -source [get_ports core_clk] -master_clock core_clk -edges {1 2 5} \
    [get_pins -of_objects $half_gate -filter "direction == output"]
set_clock_uncertainty -setup 67 [get_clocks half_clk]
set_clock_uncertainty -hold 8 [get_clocks half_clk]

# quarter_clk
set quarter_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_quarter_gate*]
# inner pin: the quarter_clk gate passes every fourth core_clk pulse, at a half_clk edge
create_generated_clock -name quarter_clk -source [get_ports core_clk] -master_clock core_clk -edges {1 2 9} \
    [get_pins -of_objects $quarter_gate -filter "direction == output"]
set_clock_uncertainty -setup 133 [get_clocks quarter_clk]
set_clock_uncertainty -hold 8 [get_clocks quarter_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# scan_mode low selects core_clk at the root mux
set_case_analysis 0 [get_ports scan_mode]
# scan_en low leaves every clock gate to its own enable and every flop on its D input
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.sdc]

source /opt/signoff/sdc.tcl

# retirement ports and div_sync
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 600 [get_ports ret*]
set_input_delay {*}$core_outside -min 0 [get_ports ret*]
set_input_delay {*}$core_outside -max 500 [get_ports div_sync]
set_input_delay {*}$core_outside -min 0 [get_ports div_sync]

# scan chains
# the chain ports carry no functional data; they are timed here as well, at half a core_clk
# period each way, so that the shift paths at both ends of every chain get hold repair
set_input_delay {*}$core_outside -max 555 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 555 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# trace port
set half_outside [at_mean_arrival half_clk]
set_output_delay {*}$half_outside -max 1000 [get_ports {trace_valid trace_data*}]
set_output_delay {*}$half_outside -min 0 [get_ports {trace_valid trace_data*}]
set_input_delay {*}$half_outside -max 1000 [get_ports trace_ready]
set_input_delay {*}$half_outside -min 0 [get_ports trace_ready]

# AHB-Lite slave
set quarter_outside [at_mean_arrival quarter_clk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$quarter_outside -max 1800 $ahb_inputs
set_input_delay {*}$quarter_outside -min 0 $ahb_inputs
set_output_delay {*}$quarter_outside -max 1800 $ahb_outputs
set_output_delay {*}$quarter_outside -min 0 $ahb_outputs

# resets
set reset_ports [get_ports {core_rst_n trace_rst_n dbg_rst_n}]
# asynchronous pins, each into a two-flop synchronizer: the wire to the first stage is bounded
# to one core_clk period instead of being timed against a clock
set_max_delay -ignore_clock_latency 1111 -from $reset_ports
# asynchronous pins: no hold check
set_false_path -hold -from $reset_ports
