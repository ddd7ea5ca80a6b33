# times in ps, loads in fF

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# scan_mode high selects scan_clk at the root mux, so scan_clk takes the same branches as core_clk
set_case_analysis 1 [get_ports scan_mode]
# scan_en high opens every clock gate and puts every flop on its scan input
set_case_analysis 1 [get_ports scan_en]
# note that plain OpenSTA passes no rising edge through a clock gate whose SE is held high, so a
# session of its own leaves the registers behind the RTL's gates untimed in this mode; sign-off times them

source [file join [file dirname [info script]] boundary.sdc]

source /opt/signoff/sdc.tcl

# scan chains and tester pins
# the tester drives and strobes every other port against scan_clk as well, a quarter of the period each way
set scan_outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports -filter "direction == input" {scan_in* ret* div_sync trace_ready ahb_*}]
set_input_delay {*}$scan_outside -max 2500 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 2500 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# resets
set reset_ports [get_ports {core_rst_n trace_rst_n dbg_rst_n}]
# asynchronous pins, each into a two-flop synchronizer: the wire to the first stage is bounded
# to one core_clk period instead of being timed against a clock
set_max_delay -ignore_clock_latency 1111 -from $reset_ports
# asynchronous pins: no hold check
set_false_path -hold -from $reset_ports
