source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source_settings cts
read_corner_libraries
read_db $::env(DB)
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_constraints
if {$::env(MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# The changed cones end at the lanes' filter stage, the read data registers
# of the slave and the exclude registers; every other end is outside them.
set changed {}
foreach pattern {u_lane*.u_ingress.f_traced* u_lane*.u_ingress.f_filtered* u_debug.hrdata\[0\]* u_debug.hrdata\[1\]*
        u_debug.hrdata\[2\]* u_debug.hrdata\[3\]* u_debug.range*_exclude* u_debug.range*_enable*} {
    foreach inst [get_cells -quiet $pattern] {
        lappend changed [get_full_name [get_pins -of_objects $inst -filter "direction == input && name == D"]]
    }
}
set changed [lsort -unique $changed]
puts "ends of the changed cones: [llength $changed]"

set channel [open $::env(OUT) w]
puts $channel "mode,corner,check,cone,rank,slack_ps,endpoint,startpoint"
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
            -group_path_count 400 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set inside 0
        set outside 0
        foreach path $paths {
            set end [get_full_name [get_property $path endpoint]]
            set start [get_full_name [get_property $path startpoint]]
            set slack [get_property $path slack]
            if {[lsearch -exact $changed $end] >= 0} {
                incr inside
                if {$inside <= 20} {
                    puts $channel [format "%s,%s,%s,changed,%d,%.1f,%s,%s" $::env(MODE) $corner $check $inside $slack $end $start]
                }
            } elseif {$outside < 100} {
                incr outside
                puts $channel [format "%s,%s,%s,outside,%d,%.1f,%s,%s" $::env(MODE) $corner $check $outside $slack $end $start]
            }
        }

        # the changed ends that the 400 worst ends left out
        if {$inside == 0} {
            set worst [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1 \
                -to [get_pins $changed]]
            if {[llength $worst] > 0} {
                set path [lindex $worst 0]
                puts $channel [format "%s,%s,%s,changed,1,%.1f,%s,%s" $::env(MODE) $corner $check [get_property $path slack] \
                    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
            }
        }
    }
}
close $channel
