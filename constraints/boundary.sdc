# The block's timing views leave out drivers and loads (timing_view set),
# because the cluster's own drive the block's pins, and a driver kept here
# would be counted into every arc. They keep the on-chip variation, which
# the views carry inside their setup and hold checks.
if {!([info exists ::timing_view] && $::timing_view)} {
    # port drivers and loads
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_load 5 [all_outputs]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macro has a typical view only, so it carries twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
