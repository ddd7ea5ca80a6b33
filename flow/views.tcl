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

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# the definition of a table template
proc template_of {text name} {
    if {![regexp "lu_table_template\\($name\\) \\{\[^\}\]*\\}" $text definition]} {
        error "no template $name"
    }
    return $definition
}

# first and last character of a pin's group
proc pin_group {text name} {
    set first [string first "pin(\"$name\") \{" $text]
    if {$first < 0} {
        error "no pin $name"
    }
    set depth 0
    for {set index [string first "\{" $text $first]} {$index < [string length $text]} {incr index} {
        set char [string index $text $index]
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}"} {
            incr depth -1
            if {$depth == 0} {
                return [list $first $index]
            }
        }
    }
    error "pin $name has no end"
}

switch $view {
    liberty {
        # The port drivers and loads of the block's constraints are left out:
        # the cluster's own drive and load the block's pins, and a driver kept
        # here would be counted into every arc. The derates stay: every check
        # holds the block's on-chip variation (late data against early clock
        # for setup, the other way for hold), while the delay arcs come out
        # nominal and take the cluster's (integration notes, section "Timing views").
        set ::timing_view 1
        foreach file $::env(SDC_FILES) {
            read_sdc $file
        }
        set liberty $view_dir/${design}_${mode}_$corner.lib

        write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $liberty
        set text [read_text $liberty]

        # A reset's bound ignores clock latency, in the block's constraints
        # and in the cluster's, so its check must not hold the arrival of the
        # first synchronizer stage's clock. The resets' arcs come from a
        # second model, written with the divided clocks taken out (so that
        # every first stage is clocked by the clock pin through its gate) and
        # each first stage's clock pin taken as ideal, at no latency.
        set resets [lsort [lmap port [get_ports *_rst_n] { get_full_name $port }]]
        set first_stages {}
        foreach end [get_fanout -from [get_ports $resets] -endpoints_only -flat] {
            lappend first_stages {*}[get_pins -of_objects [get_property $end instance] -filter "is_clock == 1"]
        }
        if {[llength $first_stages] != [llength $resets]} {
            error "[llength $first_stages] synchronizer clock pins behind [llength $resets] reset pins"
        }
        set generated [lmap clock [all_clocks] { expr {[get_property $clock is_generated] ? $clock : [continue]} }]
        if {$generated ne {}} {
            delete_generated_clock $generated
        }
        set_clock_latency 0 $first_stages
        set reset_model $view_dir/${design}_${mode}_${corner}_resets.lib
        write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $reset_model
        set reset_text [read_text $reset_model]
        file delete $reset_model
        foreach port [lreverse $resets] {
            lassign [pin_group $text $port] first last
            lassign [pin_group $reset_text $port] new_first new_last
            set group [string range $reset_text $new_first $new_last]
            # the tables' templates must mean the same in both models
            foreach {- template} [regexp -all -inline {\((template_[0-9]+)\)} $group] {
                if {[template_of $reset_text $template] ne [template_of $text $template]} {
                    error "template $template differs between the two models"
                }
            }
            set text [string replace $text $first $last $group]
        }

        # The timing model states the area of the cells and macros; the cluster
        # places the block by its footprint, so the view takes the die area.
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set microns [$block getDbUnitsPerMicron]
        set die_area [format %.3f [expr {[$die dx] * double([$die dy]) / ($microns * $microns)}]]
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
