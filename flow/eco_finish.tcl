source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_tree.tcl
source_settings cts
source_settings route
load_corner_stage $::env(ECO_FROM)
set ::clock_tree_built 1
read_constraints

# the gaps that new and resized cells left take plain fill, which has no
# metal for the router to have seen
filler_placement -prefix ECO_FILL_ [lsearch -all -inline -glob $fill_cells FILLER*]
check_placement -verbose
global_connect
check_supplies

save_stage final
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $layout_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $layout_dir/final.spef
}
report_stage final
