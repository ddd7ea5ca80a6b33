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
        set liberty $view_dir/${design}_${mode}_$corner.lib
        write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $liberty

        # The timing model states the area of the cells and macros; the cluster
        # places the block by its footprint, so the view takes the die area.
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set microns [$block getDbUnitsPerMicron]
        set die_area [format %.3f [expr {[$die dx] * double([$die dy]) / ($microns * $microns)}]]
        set file [open $liberty]
        set text [read $file]
        close $file
        set cell_area [string map [list DESIGN $design] {(\n\s*cell \("?DESIGN"?\) \{\n\s*area : )[0-9.]+;}]
        if {[regsub $cell_area $text "\\1$die_area;" text] != 1} {
            error "no area of cell $design in $liberty"
        }
        set file [open $liberty w]
        puts -nonewline $file $text
        close $file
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
