source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_tree.tcl
source_settings cts
source_settings route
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

# hold on the extracted wires of the routed layout, which the repairs on
# placement estimates and global routes could only foretell
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $layout_dir/$stage.before.spef
foreach corner $corners {
    read_spef -corner $corner $layout_dir/$stage.before.spef
}
puts "$mode mode on the routed layout\n[clock_slacks]"

proc hold_cell_count {} {
    return [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] hold*]]
}
set block [ord::get_db_block]
set before [hold_cell_count]
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend held $inst
    }
}
global_route -start_incremental
repair_hold $eco_hold_margin($mode)

# only the new cells move, next to cells that keep their places and spacing
foreach inst $held {
    $inst setPlacementStatus LOCKED
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_supplies
detailed_route -output_drc $layout_dir/reports/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
set drc [open $layout_dir/reports/${stage}_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts "router violations: $violations"

save_stage $stage
file delete $layout_dir/$stage.before.spef
report_stage $stage "hold cells added: [expr {[hold_cell_count] - $before}]; router violations: $violations; timing on placement estimates, extracted at the final stage"
