source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_tree.tcl
source_settings cts
source_settings route
set stage $::env(ECO_STAGE)
load_corner_stage $::env(ECO_FROM)
set ::clock_tree_built 1
read_constraints
set_wire_models
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]
file mkdir $layout_dir/reports

# Only the nets whose pins changed are routed again: their wires go, and the
# incremental global route gives them guides among the routed nets.
set channel [open $layout_dir/$::env(ECO_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
global_route -start_incremental
set rerouted 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $layout_dir/reports/${stage}_congestion.rpt
puts "nets routed again: $rerouted"

global_connect
check_supplies
detailed_route -output_drc $layout_dir/reports/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
set drc [open $layout_dir/reports/${stage}_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts "router violations: $violations"

save_stage $stage
estimate_parasitics -placement
report_stage $stage "nets routed again: $rerouted; router violations: $violations; timing on placement estimates"
