# Hold paths of one layout in one mode at one corner, loaded alone as in
# sign-off: every endpoint whose hold slack lies below the given margin, with
# its shortfall split into launch-to-capture clock skew, on-chip variation on
# the clock paths, the credit that common path pessimism removal gives back,
# hold uncertainty, the capture pin's hold time and the path's own delay.
# Environment: DB, SPEF (empty: placement estimates), MODE, CORNER,
# SDC_FILES, MARGIN (ps), OUT (a tab-separated file).
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_tree.tcl
source_settings cts
set mode $::env(MODE)
set slow_corner $::env(CORNER)
set margin $::env(MARGIN)

# SESSION=flow loads both corners in one session, as the flow's repairs do
set corner_args {}
if {[info exists ::env(SESSION)] && $::env(SESSION) eq "flow"} {
    source $flow_dir/corners.tcl
    source_settings corners
    read_corner_libraries
    set corner_args [list -corner $::env(CORNER)]
} else {
    read_libraries
}
read_db $::env(DB)
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    set_wire_models
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints
# as in the shift mode's repair: the gates' clock arc does not depend on scan_en
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# the master's name, or nothing for the top level, whose pins are the ports
proc master_of {inst} {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || $db_inst eq {}} {
        return {}
    }
    return [[$db_inst getMaster] getName]
}

proc pin_class {pin} {
    set master [master_of [get_cells -of_objects $pin]]
    if {$master eq {}} {
        return port
    }
    set name [get_property $pin lib_pin_name]
    if {[string match fakeregfile* $master]} {
        return macro
    }
    if {[string match SDF* $master] && $name eq "SI"} {
        return scan
    }
    if {[string match SDF* $master] && $name eq "D"} {
        return data
    }
    return other
}

# the clock pin of the register or macro that a pin belongs to; none for a port
proc clock_pin_of {pin} {
    set inst [get_cells -of_objects $pin]
    set master [master_of $inst]
    if {$master eq {}} {
        return {}
    }
    if {[string match fakeregfile* $master]} {
        return [get_pins -of_objects $inst -filter "lib_pin_name == rclk"]
    }
    foreach other [get_pins -of_objects $inst] {
        if {[get_property $other is_register_clock]} {
            return $other
        }
    }
    return {}
}

set ends [find_timing_paths {*}$corner_args -path_delay min -slack_max $margin -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
puts "endpoints below $margin ps: [llength $ends]"

set rows {}
foreach end $ends {
    set endpoint [get_property $end endpoint]
    set start [get_property $end startpoint]
    # a register launch: the clock pin of the startpoint's register, early arrival with variation
    set launch_pin [clock_pin_of $start]
    set capture_path [$end target_clk_path]
    set capture_pin {}
    if {$capture_path ne "NULL" && $capture_path ne {}} {
        set capture_pin [$capture_path pin]
    }
    set launch 0.0
    if {$launch_pin ne {}} {
        set launch [expr {1e12 * [sta::Pin_arrival $launch_pin rise min]}]
    }
    set capture [expr {1e12 * [$end target_clk_delay]}]
    set arrival [expr {1e12 * [$end data_arrival_time]}]
    # a hold check launches and captures at the same edge time here
    set edge [expr {1e12 * [$end target_clk_time]}]
    set crpr [expr {1e12 * [$end check_crpr]}]
    set hold [expr {1e12 * [$end margin]}]
    set required [expr {1e12 * [$end data_required_time]}]
    set uncertainty [expr {$required - $edge - $capture - $hold - $crpr}]
    lappend rows [list [get_full_name $endpoint] [pin_class $endpoint] [get_full_name $start] \
        [expr {1e12 * [$end slack]}] $launch $capture $crpr $uncertainty $hold \
        [expr {$arrival - $edge - $launch}] $launch_pin $capture_pin]
}

# nominal clock arrivals of the same pins, without on-chip variation
unset_timing_derate
set out [open $::env(OUT) w]
puts $out [join {endpoint class startpoint slack launch capture crpr uncertainty hold_time path_delay \
    launch_nominal capture_nominal launch_net capture_net} \t]
foreach row $rows {
    lassign $row endpoint class start slack launch capture crpr uncertainty hold delay launch_pin capture_pin
    set launch_nominal NA
    set launch_net NA
    if {$launch_pin ne {}} {
        set launch_nominal [format %.2f [expr {1e12 * [sta::Pin_arrival $launch_pin rise min]}]]
        set launch_net [get_full_name [get_nets -of_objects $launch_pin]]
    }
    set capture_nominal NA
    set capture_net NA
    if {$capture_pin ne {}} {
        set capture_nominal [format %.2f [expr {1e12 * [sta::Pin_arrival $capture_pin rise max]}]]
        set capture_net [get_full_name [get_nets -of_objects $capture_pin]]
    }
    puts $out [join [list $endpoint $class $start {*}[lmap value [list $slack $launch $capture $crpr $uncertainty $hold $delay] \
        {format %.2f $value}] $launch_nominal $capture_nominal $launch_net $capture_net] \t]
}
close $out
puts "written $::env(OUT)"

# every register's and macro's clock pin with its leaf net and nominal arrival
if {[info exists ::env(ARRIVALS)] && $::env(ARRIVALS) ne ""} {
    set port [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
    set out [open $::env(ARRIVALS) w]
    puts $out [join {pin branch kind net arrival} \t]
    foreach sink [dict get [trace_clock_tree $port] sinks] {
        lassign $sink pin branch kind
        puts $out [join [list [get_full_name $pin] $branch $kind [get_full_name [get_nets -of_objects $pin]] \
            [format %.2f [clock_arrival $pin]]] \t]
    }
    close $out
    puts "written $::env(ARRIVALS)"
}
