# The cluster's read of the block at one mode and corner: the wrapper with a
# kit flop at every port, timed with the cluster's constraints, either through
# the block's timing view (CLUSTER_READ view) or through the block's final
# netlist and extracted parasitics (CLUSTER_READ flat). Both reads clock the
# wrapper alike: the cluster's clock reaches the block's clock pin at the
# clock's edge and propagates through the block (its tree, as built, in the
# flat read; the arcs of the view, which hold it, in the view read), and
# reaches the cluster's flops at the latency of the cluster's own tree
# (settings/cluster.tcl), scaled to the corner as the block's tree scales.
# Both take the wrapper's wires from the same parasitics file (CLUSTER_WIRES).
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
set design $::env(TOP)
set read $::env(CLUSTER_READ)
set mode $::env(CLUSTER_MODE)
set corner $::env(CLUSTER_CORNER)
set cluster_dir $::env(CLUSTER_DIR)
set report_file $::env(CLUSTER_REPORT)
set table_file $::env(CLUSTER_TABLE)

set corners [list $corner]
source_settings cluster
if {[info exists ::env(CLUSTER_CLOCK_SLEW)]} {
    set cluster_clock_slew $::env(CLUSTER_CLOCK_SLEW)
}
source $cluster_dir/groups_$mode.tcl

# mean arrival of each clock at the block's registers, from the port clock table
proc clock_means {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines 0] ne "clock,registers,mean_ps,port_registers,port_mean_ps"} {
        error "$path: unknown columns [lindex $lines 0]"
    }
    set means {}
    foreach line [lrange $lines 1 end] {
        lassign [split $line ,] clock - mean
        if {![string is double -strict $mean]} {
            error "$path: no mean arrival of $clock"
        }
        dict set means $clock $mean
    }
    return $means
}
set reference [clock_means $cluster_dir/clocks_${mode}_$cluster_reference_corner.csv]
set here [clock_means $cluster_dir/clocks_${mode}_$corner.csv]
set latency {}
foreach clock [lsort -unique [lmap group $cluster_groups { lindex $group 2 }]] {
    set source [expr {[dict exists $here $clock] ? $clock : $cluster_block_clock}]
    dict set latency $clock [format %.1f [expr {$cluster_insertion($clock) * [dict get $here $source] \
        / [dict get $reference $source]}]]
}
switch $read {
    view {
        # the kit's flops of the corner and the block's view
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib*]] 0]
        read_liberty $::env(CLUSTER_VIEW)
        read_verilog $cluster_dir/${design}_cluster_$mode.v
        link_design $cluster_top
        read_spef $::env(CLUSTER_WIRES)
    }
    flat {
        # every library of the corner, the block's final netlist and its
        # extracted parasitics under the block's instance, joined to the
        # wrapper's nets
        read_corner_libraries
        read_verilog $layout_dir/final.v
        read_verilog $cluster_dir/${design}_cluster_$mode.v
        link_design $cluster_top
        read_spef -path $cluster_instance $layout_dir/final.spef
        read_spef $::env(CLUSTER_WIRES)
    }
    default {
        error "no read $read"
    }
}
read_sdc $::env(CLUSTER_SDC)
set_input_transition $cluster_clock_slew [get_ports $cluster_clock_pins]

# The block's clock propagates from its pin; every flop of the wrapper is
# clocked at the latency of the cluster's tree, as an ideal pin. With
# CLUSTER_CLOCKS ideal every clock stays ideal and every latency is 0, as the
# integration notes of release 1.2 had the cluster read the views (run r20).
set ideal [expr {[info exists ::env(CLUSTER_CLOCKS)] && $::env(CLUSTER_CLOCKS) eq "ideal"}]
if {$ideal} {
    dict for {clock -} $latency {
        dict set latency $clock 0.0
    }
} else {
    set_propagated_clock [get_clocks $cluster_block_clock]
}
set flops [get_cells -filter "ref_name == $cluster_flop" *]
foreach clock [dict keys $latency] {
    set pins {}
    foreach flop $flops {
        set pin [get_pins -of_objects $flop -filter "name == CLK"]
        set net [get_nets -of_objects $pin]
        if {[get_full_name $net] eq $clock} {
            lappend pins $pin
        }
    }
    if {$pins ne {} && !$ideal} {
        set_clock_latency [dict get $latency $clock] $pins
    }
}
foreach flop $flops {
    set net [get_full_name [get_nets -of_objects [get_pins -of_objects $flop -filter "name == CLK"]]]
    if {![dict exists $latency $net]} {
        error "[get_full_name $flop]: no latency for its clock $net"
    }
}

# worst path of one kind from or to a flop of the wrapper, or none; the list
# of each kind stays set, since a path lives only as long as its list
proc worst_path {flop direction delay} {
    set side [expr {$direction eq "output" ? "-to" : "-from"}]
    set ::found_paths($delay) [find_timing_paths $side [get_cells $flop] -path_delay $delay -group_path_count 1]
    lindex $::found_paths($delay) 0
}

# Per port: setup and hold slack of the worst path through it, and the time
# left outside the block. An input's runs from the launching flop's clock to
# the block's required time at the pin (the flop's output, since the wrapper
# has no wire); an output's from its arrival at the pin (the capturing flop's
# input) to the capturing flop's clock.
set table [open $table_file w]
puts $table "read,mode,corner,group,direction,port,setup_ps,hold_ps,outside_ps,budget_ps"
set lines [list [format "%-10s %-6s %-11s %9s %8s %8s %7s %7s" \
    group ports clock timed outside budget setup hold]]
set faults {}
foreach group $cluster_groups {
    lassign $group name direction clock period budget members
    set label "$name ${direction}s"
    set timed 0
    set setup {}
    set hold {}
    set least {}
    foreach member $members {
        lassign $member port flop
        set path [worst_path $flop $direction max]
        if {$path eq {}} {
            puts $table [join [list $read $mode $corner $name $direction $port none none none $budget] ,]
            continue
        }
        incr timed
        set slack [get_property $path slack]
        if {$direction eq "input"} {
            # the launching edge of a path from the wrapper is at 0
            set outside [expr {[get_property [get_pins $flop/QN] required_max] - [dict get $latency $clock]}]
        } else {
            set outside [expr {[$path target_clk_arrival] * 1e12 - [get_property $path arrival]}]
        }
        set min_path [worst_path $flop $direction min]
        set min_slack [expr {$min_path eq {} ? "none" : [format %.2f [get_property $min_path slack]]}]
        puts $table [join [list $read $mode $corner $name $direction $port [format %.2f $slack] $min_slack \
            [format %.2f $outside] $budget] ,]
        if {$setup eq {} || $slack < $setup} {
            set setup $slack
        }
        if {$min_slack ne "none" && ($hold eq {} || $min_slack < $hold)} {
            set hold $min_slack
        }
        if {$least eq {} || $outside < [lindex $least 0]} {
            set least [list $outside $port]
        }
    }
    if {$timed == 0} {
        lappend faults "$label: no timed port"
        lappend lines [format "%-10s %-6s %-11s %9s" $name $direction $clock "0/[llength $members]"]
        continue
    }
    lassign $least outside port
    lappend lines [format "%-10s %-6s %-11s %9s %8.1f %8s %7.1f %7s" $name $direction $clock \
        $timed/[llength $members] $outside $budget $setup [expr {$hold eq {} ? "none" : [format %.1f $hold]}]]
    if {$budget ne "-" && $outside < $budget} {
        lappend faults "$label: $port leaves [format %.1f $outside] ps outside the block against a budget of $budget ps"
    }
    if {$setup < 0} {
        lappend faults "$label: setup slack [format %.1f $setup] ps"
    }
    if {$hold eq {} && $budget ne "-"} {
        lappend faults "$label: no hold path"
    } elseif {$hold ne {} && $hold < 0} {
        lappend faults "$label: hold slack [format %.1f $hold] ps"
    }
}
close $table

set report [open $report_file w]
puts $report "$read $mode $corner: $::env(CLUSTER_SDC), cluster latency $latency"
puts $report [join $lines \n]
foreach fault $faults {
    puts $report "FAIL $fault"
}
close $report
puts [join $lines \n]
if {$faults ne {}} {
    puts [join [lmap fault $faults { string cat "FAIL " $fault }] \n]
    error "[llength $faults] faults in the cluster's $read read at $mode $corner"
}
puts "cluster's $read read at $mode $corner: every group within its budget"
