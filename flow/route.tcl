source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_tree.tcl
source_settings cts
source_settings route
load_corner_stage 10_global_route
set ::clock_tree_built 1
read_constraints
set_wire_models

# every gap in the rows
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

detailed_route -output_drc $layout_dir/reports/11_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set drc [open $layout_dir/reports/11_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts "router violations: $violations"

save_stage 11_route
estimate_parasitics -placement
report_stage 11_route "router violations: $violations; timing on placement estimates, extracted at the next stage"
