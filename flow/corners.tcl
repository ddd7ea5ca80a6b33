source_settings corners

# Stages after placement time setup and hold at the slow and the fast corner
# in one session. The macro has a typical view only, which serves both.
proc read_corner_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach flavor $::vt_flavors {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                # the earliest release of each library, as at placement
                set files [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]]
                read_liberty -corner $corner [lindex $files 0]
            }
        }
        foreach master $::macro_masters {
            read_liberty -corner $corner $::platform_dir/lib/NLDM/$master.lib
        }
    }
}

proc load_corner_stage {name} {
    read_corner_libraries
    read_db $::layout_dir/$name.odb
}

# worst setup and hold slack of each clock at each corner, in ps
proc clock_slacks {} {
    set lines {}
    foreach corner $::corners {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set line [format "  %-12s %s" $name $corner]
            foreach {kind delay} {setup max hold min} {
                set paths [find_timing_paths -path_group $name -path_delay $delay -corner $corner \
                    -sort_by_slack -group_path_count 1]
                if {[llength $paths] == 0} {
                    append line [format "  %s none" $kind]
                } else {
                    append line [format "  %s %8.1f" $kind [get_property [lindex $paths 0] slack]]
                }
            }
            lappend lines $line
        }
    }
    return [join $lines \n]
}

# cells without taps, endcaps, fill and decap; macros included
proc cell_figures {} {
    set block [ord::get_db_block]
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]
    set placed 0
    set slvt 0
    set macros 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isEndCap]
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu2}]
        incr placed
        if {[$master isBlock]} {
            incr macros
        } elseif {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [format "instances %d (macros %d), slvt %.1f %%, utilization %.1f %%" \
        $placed $macros [expr {100.0 * $slvt / ($placed - $macros)}] [expr {100 * $area / $core_area}]]
}

# stage figures into reports/STAGE.rpt
proc report_stage {stage {extra {}}} {
    file mkdir $::layout_dir/reports
    set lines [list "$stage" [cell_figures] "worst slack in ps" [clock_slacks]]
    sta::redirect_file_begin $::layout_dir/reports/${stage}_paths.rpt
    foreach corner $::corners {
        report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap fanout} -digits 1
        report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1
    }
    sta::redirect_file_end

    # nominal insertion, as the targets are; the stage is saved by now
    unset_timing_derate
    lappend lines "clock arrivals without on-chip variation"
    set tree [trace_clock_tree [root_clock_net]]
    dict for {branch figures} [branch_means $tree] {
        lassign $figures average low high count
        lappend lines [format "  %-12s %5d registers, insertion mean %6.1f ps, skew %5.1f ps" $branch $count $average [expr {$high - $low}]]
    }
    if {$extra ne ""} {
        lappend lines $extra
    }
    set report [open $::layout_dir/reports/$stage.rpt w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
}

# Hold repair with the delay cells of the settings' hold_cells alone: the
# other buffers are barred while it runs, and the usual cell choice is put
# back after it. Only the ends that miss the margin are repaired, without
# padding in hand at the others: each later stage repairs what its wires
# take, down to the ECO on the extracted layout.
proc repair_hold {margin} {
    if {[llength $::hold_cells] > 0} {
        set buffers [get_lib_cells */BUF*]
        set_dont_use $buffers
        unset_dont_use [get_lib_cells [lmap cell $::hold_cells {string cat */ $cell}]]
    }
    repair_timing -hold -hold_margin $margin -hold_missed_only
    if {[llength $::hold_cells] > 0} {
        unset_dont_use $buffers
        restrict_cells
    }
}
