source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set out_dir $::env(CLUSTER_DIR)
file mkdir $out_dir

# the layout as the timing views see it: one corner, no port drivers or loads
set corners [list $corner]
load_corner_stage final
read_spef $layout_dir/final.spef
set ::clock_tree_built 1
set ::timing_view 1
foreach file $::env(SDC_FILES) {
    read_sdc $file
}
# the cluster's clock edge at the block's clock pins (settings/cluster.tcl)
source_settings cluster
if {[info exists ::env(CLUSTER_CLOCK_SLEW)]} {
    set cluster_clock_slew $::env(CLUSTER_CLOCK_SLEW)
}
set_input_transition $cluster_clock_slew [get_ports $cluster_clock_pins]

proc clock_names {pin} {
    lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]
}

# clocks at the clock pins of the instance that owns a data pin
proc capture_clocks {pin} {
    set names {}
    foreach other [get_pins -of_objects [get_property $pin instance] -filter "direction == input"] {
        if {[get_property $other is_clock]} {
            lappend names {*}[clock_names $other]
        }
    }
    lsort -unique $names
}

# Every register that launches an output or captures an input is listed, and
# its clocks, whether or not a timed path reaches it; a port or a register
# without a clock is listed as such.
set port_registers {}
set table [open $out_dir/ports_${mode}_$corner.csv w]
puts $table "port,direction,registers,clocks,timed_clocks,register"
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {[get_property $object clocks] ne {}} {
        continue
    }
    set clocks {}
    set registers {}
    set timed {}
    if {$direction eq "output"} {
        foreach start [get_fanin -to $object -startpoints_only -flat] {
            if {[get_property $start is_port]} {
                lappend clocks "port:[get_full_name $start]"
                continue
            }
            lappend registers [get_full_name [get_property $start instance]]
            set found [clock_names $start]
            lappend clocks {*}[expr {$found eq {} ? "none" : $found}]
        }
        foreach path [find_timing_paths -to $object -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
            lappend timed [get_name [get_property $path startpoint_clock]]
        }
    } else {
        foreach end [get_fanout -from $object -endpoints_only -flat] {
            if {[get_property $end is_port]} {
                lappend clocks "port:[get_full_name $end]"
                continue
            }
            lappend registers [get_full_name [get_property $end instance]]
            set found [capture_clocks $end]
            lappend clocks {*}[expr {$found eq {} ? "none" : $found}]
        }
        foreach path [find_timing_paths -from $object -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            lappend timed [get_name [get_property $path endpoint_clock]]
        }
    }
    set registers [lsort -unique $registers]
    foreach register $registers {
        dict set port_registers $register 1
    }
    puts $table [join [list $port $direction [llength $registers] [join [lsort -unique $clocks] " "] \
        [join [lsort -unique $timed] " "] [lindex $registers 0]] ","]
}
close $table

# Mean clock arrival at the registers of each clock, and at those of them that
# launch or capture a port, midway between early and late: the latency of the
# block's clock pin to which the cluster balances its tree.
set table [open $out_dir/clocks_${mode}_$corner.csv w]
puts $table "clock,registers,mean_ps,port_registers,port_mean_ps"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [dict get [::clock_arrival::sinks $name] $corner]
    set at_ports [dict filter $sinks script {pin -} {
        dict exists $port_registers [get_full_name [get_property $pin instance]]
    }]
    set port_mean [expr {[dict size $at_ports] ? [format %.1f [::clock_arrival::mean $at_ports]] : "none"}]
    puts $table [format "%s,%d,%.1f,%d,%s" $name [dict size $sinks] [::clock_arrival::mean $sinks] \
        [dict size $at_ports] $port_mean]
}
close $table
