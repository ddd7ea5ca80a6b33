set design $::env(TOP)
set mode $::env(CLUSTER_MODE)
set corner $::env(CLUSTER_CORNER)
set cluster_dir $::env(CLUSTER_DIR)
set view_dir $::env(VIEW_DIR)
set report_file $::env(CLUSTER_REPORT)

# kit flops of the corner, the block's view and the wrapper
read_liberty [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib*]] 0]
read_liberty $view_dir/${design}_${mode}_$corner.lib
source $cluster_dir/groups_$mode.tcl
read_verilog $cluster_dir/${design}_cluster_$mode.v
link_design $cluster_top
read_sdc $::env(CLUSTER_SDC)

# The clocks stay ideal. The view's arcs include the block's insertion, and
# the timer takes the view's clock tree path off them at an ideal clock, as
# for a cluster whose tree is balanced to the block's.

# worst path of one kind through or into a pin of the block, or none
proc worst_path {pin direction delay} {
    set side [expr {$direction eq "output" ? "-through" : "-to"}]
    lindex [find_timing_paths $side [get_pins $pin] -path_delay $delay -group_path_count 1] 0
}

# Outputs: arrival at the block's pin after the cluster's launching edge, against
# the capture edge less the outside budget. Inputs: the block's required time
# after the cluster's launching edge, against the outside budget.
set lines [list [format "%-10s %-6s %-11s %7s %8s %8s %7s %7s %7s" \
    group ports clock timed "at pin" limit margin setup hold]]
set faults {}
foreach group $cluster_groups {
    lassign $group name direction clock period budget members
    set label "$name ${direction}s"
    set timed 0
    set worst {}
    set setup {}
    set hold {}
    foreach member $members {
        lassign $member port flop expected
        set pin $cluster_instance/$port
        set path [worst_path $pin $direction max]
        if {$path eq {}} {
            if {$expected} {
                lappend faults "$label: $port has an arc in the view but no path in the wrapper"
            }
            continue
        }
        incr timed
        # the points' arrivals count from the launching edge
        set points [get_property $path points]
        set edge [expr {[get_property $path arrival] - [get_property [lindex $points end] arrival]}]
        if {$direction eq "output"} {
            set capture [expr {[$path target_clk_time] * 1e12}]
            set at_pin [get_property [lindex $points 0] arrival]
            set limit [expr {$capture - $edge - $budget}]
            set margin [expr {$limit - $at_pin}]
        } else {
            set at_pin [expr {[get_property $path required] - $edge}]
            set limit $budget
            set margin [expr {$at_pin - $limit}]
        }
        if {$worst eq {} || $margin < [lindex $worst 2]} {
            set worst [list $at_pin $limit $margin $port]
        }
        set slack [get_property $path slack]
        if {$setup eq {} || $slack < $setup} {
            set setup $slack
        }
        set path [worst_path $pin $direction min]
        if {$path ne {}} {
            set slack [get_property $path slack]
            if {$hold eq {} || $slack < $hold} {
                set hold $slack
            }
        }
    }
    if {$timed == 0} {
        lappend faults "$label: no timed port"
        lappend lines [format "%-10s %-6s %-11s %7s" $name $direction $clock "0/[llength $members]"]
        continue
    }
    lassign $worst at_pin limit margin port
    lappend lines [format "%-10s %-6s %-11s %7s %8.1f %8.1f %7.1f %7.1f %7s" $name $direction $clock \
        $timed/[llength $members] $at_pin $limit $margin $setup [expr {$hold eq {} ? "none" : [format %.1f $hold]}]]
    if {$hold eq {}} {
        lappend faults "$label: no hold path"
    } elseif {$hold < 0} {
        lappend faults "$label: hold slack [format %.1f $hold] ps"
    }
    if {$margin < 0} {
        lappend faults "$label: $port [expr {$direction eq "output" ? "arrives" : "is required"}] at\
            [format %.1f $at_pin] ps against [format %.1f $limit] ps"
    }
    if {$setup < 0} {
        lappend faults "$label: setup slack [format %.1f $setup] ps"
    }
}

set report [open $report_file w]
puts $report "$mode $corner: $::env(CLUSTER_SDC)"
puts $report [join $lines \n]
foreach fault $faults {
    puts $report "FAIL $fault"
}
close $report
puts [join $lines \n]
if {$faults ne {}} {
    puts [join [lmap fault $faults { string cat "FAIL " $fault }] \n]
    error "[llength $faults] faults in the cluster's read of the $mode $corner view"
}
puts "cluster read of the $mode $corner view: every group within its budget"
