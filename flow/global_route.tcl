source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_tree.tcl
source_settings cts
source_settings route
load_corner_stage 9_shift_hold
set ::clock_tree_built 1
read_constraints
restrict_cells
set_wire_models

set_global_routing_layer_adjustment $signal_layers $route_adjustment
file mkdir $layout_dir/reports
sta::with_output_to_variable routes {
    global_route -congestion_report_file $layout_dir/reports/10_global_route_congestion.rpt -verbose
}
puts $routes
if {![regexp {Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $routes -> usage horizontal vertical overflow]} {
    error "no usage table in the global route's report"
}

# ASAP7's technology LEF holds no antenna rules, so the check finds nothing
# to repair unless the rules change
set antennas [check_antennas]
puts "antenna violations: $antennas"

# repair on the routed wires
estimate_parasitics -global_routing
puts "after global routing\n[clock_slacks]"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_hold $hold_margin
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $layout_dir/reports/10_global_route_congestion.rpt

global_connect
check_supplies
estimate_parasitics -global_routing
save_stage 10_global_route
report_stage 10_global_route [format "global route: usage %s %%, overflow %d (horizontal %d, vertical %d), antenna violations %d" \
    $usage $overflow $horizontal $vertical $antennas]
