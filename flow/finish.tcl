source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_tree.tcl
source_settings cts
load_corner_stage 13_eco_shift
set ::clock_tree_built 1
read_constraints

# the database and DEF go out ahead of extraction, which drops the router's patches
save_stage final

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $layout_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $layout_dir/final.spef
}
report_stage final
