set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
source $flow_dir/settings/common.tcl

proc source_settings {stage} {
    uplevel #0 [list source $::flow_dir/settings/$stage.tcl]
}

proc read_libraries {} {
    foreach flavor $::vt_flavors {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach file [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${::slow_corner}_nldm_*.lib*] {
                read_liberty $file
            }
        }
    }
    foreach master $::macro_masters {
        read_liberty $::platform_dir/lib/NLDM/$master.lib
    }
}

# Repairs keep to the threshold flavors that synthesis chose, and to the
# sizes that it may use.
proc restrict_cells {} {
    set flavors {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"
                && [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
            dict set flavors $flavor 1
        }
    }
    foreach flavor $::vt_flavors {
        if {![dict exists $flavors $flavor]} {
            set_dont_use [get_lib_cells *_ASAP7_75t_$flavor]
        }
    }
    set_dont_use $::dont_use
    puts "repairs use the flavors [dict keys $flavors]"
}

proc read_cell_views {} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor $::vt_flavors {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach master $::macro_masters {
        read_lef $::env(ABSTRACT_DIR)/$master.lef
    }
}

proc load_stage {name} {
    read_libraries
    read_db $::layout_dir/$name.odb
}

# the netlist leaves out taps and other cells without logic, for the equivalence check
proc save_stage {name} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isEndCap]} {
                lappend physical [$master getName]
            }
        }
    }
    write_db $::layout_dir/$name.odb.tmp
    write_def $::layout_dir/$name.def
    write_verilog -remove_cells $physical $::layout_dir/$name.v
    file rename -force $::layout_dir/$name.odb.tmp $::layout_dir/$name.odb
}

proc read_constraints {} {
    # on-chip variation, also where the constraints leave it out
    set_timing_derate -early [expr {1.0 - $::ocv_derate}]
    set_timing_derate -late [expr {1.0 + $::ocv_derate}]
    foreach master $::macro_masters {
        set_timing_derate -cell_delay -early [expr {1.0 - $::macro_derate}] [get_lib_cells */$master]
        set_timing_derate -cell_delay -late [expr {1.0 + $::macro_derate}] [get_lib_cells */$master]
    }

    # A query that finds nothing is only a warning in the timer, so the
    # queries are made strict while the constraints are read.
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {$found eq {} && "-quiet" ni $args} {
                error "constraint query 'QUERY $args' matches nothing"
            }
            return $found
        }]
    }
    try {
        foreach file $::env(SDC_FILES) {
            read_sdc $file
        }
    } finally {
        foreach query $queries {
            rename ::$query {}
            rename ::loose_$query ::$query
        }
    }
}

proc set_wire_models {} {
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc check_constraints {} {
    sta::with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -no_clock
    }
    if {[regexp {unclocked} $report]} {
        puts $report
        error "the constraints leave registers unclocked"
    }

    # an asynchronous input is bounded by set_max_delay and has no clock, so the
    # timer lists its first flop as unconstrained; only a bounded path may pass
    set untimed {}
    foreach line [split $report "\n"] {
        set pin [string trim $line]
        if {$pin eq {} || [string match {Warning*} $pin]} {
            continue
        }
        sta::with_output_to_variable path {
            report_checks -to [get_pins $pin] -path_delay max -format end
        }
        if {![regexp {max_delay|MET|VIOLATED} $path] || [regexp {No paths} $path]} {
            lappend untimed $pin
        }
    }
    if {$untimed ne {}} {
        error "the constraints leave [llength $untimed] endpoints untimed, first [lrange $untimed 0 4]"
    }
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are not on a supply net"
    }
}

# A macro is legal when it is fixed, inside the core, on the site and row
# grid, and clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set macros {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_width != 0
                || ([$box yMin] - [$core yMin]) % $row_height != 0} {
            lappend faults "$name is off the placement grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {[llength $macros] == 0} {
        lappend faults "no macro is placed"
    }
    if {[llength $faults] > 0} {
        puts [join $faults \n]
        error "[llength $faults] macro placement faults"
    }
}
