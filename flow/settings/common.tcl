# libraries
set vt_flavors {L R SL}
set slow_corner SS
set macro_masters {fakeregfile_128x64}

# kept from repairs: low-drive sizes, scan flops and clock gates that only
# synthesis and scan insertion place, and the flop without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# timing after placement
set ocv_derate 0.05
set macro_derate 0.10
set setup_slack_target(core_clk) -55
