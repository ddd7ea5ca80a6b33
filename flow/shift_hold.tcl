source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_tree.tcl
source_settings cts
load_corner_stage 8_repair

# Hold in shift mode, where the tester's pins count from the mean scan_clk
# arrival, which lies on the core_clk branch, ahead of the divided ones.
set ::clock_tree_built 1
read_constraints
# The timer passes no clock edge through a gate whose test enable is held
# high, so scan_en is left free here; the gate's clock arc does not depend on it.
unset_case_analysis [get_ports scan_en]
restrict_cells
set_wire_models
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
puts "shift mode before repair\n[clock_slacks]"

repair_hold $shift_hold_margin

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

save_stage 9_shift_hold
report_stage 9_shift_hold
