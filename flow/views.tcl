source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
set design $::env(TOP)
set view $::env(VIEW)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# One corner a session: with both loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the cluster level.
set corners [list $corner]
load_corner_stage final
read_spef $layout_dir/final.spef
set ::clock_tree_built 1

switch $view {
    liberty {
        # The port drivers, loads and derates of the block's constraints are
        # left out: the cluster's own drivers, loads and on-chip variation
        # apply to the view, and a driver kept here is counted into every arc.
        set ::timing_view 1
        foreach file $::env(SDC_FILES) {
            read_sdc $file
        }
        write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
            $view_dir/${design}_${mode}_$corner.lib
    }
    constraints {
        # the block's constraints as sign-off times them, with the port budgets
        # resolved against this layout's clock arrivals
        foreach file $::env(SDC_FILES) {
            read_sdc $file
        }
        write_sdc -map_hpins -digits 2 $view_dir/${design}_$mode.sdc
    }
    abstract {
        write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    }
    default {
        error "no view $view"
    }
}
