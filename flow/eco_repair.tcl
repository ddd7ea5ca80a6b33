source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_tree.tcl
source $flow_dir/eco_place.tcl
source_settings cts
source_settings route
source_settings eco
set mode $::env(ECO_MODE)
set stage $::env(ECO_STAGE)
load_corner_stage $::env(ECO_FROM)
set ::clock_tree_built 1
read_constraints
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
restrict_cells
set_wire_models
set_global_routing_layer_adjustment $signal_layers $route_adjustment
file mkdir $layout_dir/reports

# timing on the extracted wires of the routed ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $layout_dir/$stage.before.spef
foreach corner $corners {
    read_spef -corner $corner $layout_dir/$stage.before.spef
}
puts "$mode mode on the routed ECO\n[clock_slacks]"

# Setup repair changes flavors in place; hold repair adds delay cells where
# ends miss the margin, and only they are legalized.
set masters [cell_masters]
puts "fill cells lifted: [lift_fill]"
global_route -start_incremental
if {$mode eq "func"} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves -match_cell_footprint -skip_cell_moves
}
repair_hold $eco_hold_margin($mode)
set changed [changed_cells $masters]
legalize_changed $changed
global_route -end_incremental -congestion_report_file $layout_dir/reports/${stage}_congestion.rpt
set dropped [restore_fill $changed]
check_placement -verbose
global_connect
check_supplies

detailed_route -output_drc $layout_dir/reports/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
set drc [open $layout_dir/reports/${stage}_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts "router violations: $violations"

save_stage $stage
file delete $layout_dir/$stage.before.spef
set channel [open $layout_dir/${stage}_changed.txt w]
foreach inst $changed {
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
report_stage $stage "cells new or resized: [llength $changed]; fill given way: [llength $dropped]; router violations: $violations; timing on placement estimates, extracted at the next stage"
