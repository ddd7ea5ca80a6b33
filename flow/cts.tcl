source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_tree.tcl
source_settings cts
load_corner_stage 6_place
read_constraints
restrict_cells
set_wire_models
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [root_clock_net]

# The tree builder would give the macros a tree of their own, clocked far
# ahead of the registers, so their clock pins are taken off before it runs
# and hung on the register tree afterwards.
set macro_branch {}
foreach sink [dict get [trace_clock_tree $root_net] sinks] {
    lassign $sink pin branch kind
    if {$kind eq "macro"} {
        dict set macro_branch [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $branch
    }
}
set macro_pins {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
            lappend macro_pins [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the targets are nominal, so the balancing below times without derates
unset_timing_derate

proc report_branches {title} {
    puts "$title"
    dict for {branch figures} [branch_means [trace_clock_tree $::root_net]] {
        lassign $figures average low high count
        puts [format "  %-12s %5d registers  mean %6.1f  min %6.1f  max %6.1f ps" $branch $count $average $low $high]
    }
}
report_branches "tree as built"

# The scan clock gets a strong buffer between its pin and the root mux. In
# functional mode the pin is no clock, so repairs would resize the buffer.
set scan_pin [[$block findBTerm scan_clk] getBBox]
lassign [[$block findInst $clock_root_mux] getLocation] mux_x mux_y
set scan_buffer [insert_buffer -net [[[$block findBTerm scan_clk] getNet] getName] -buffer_cell $clock_root_buffer \
    -location [list [expr {([$scan_pin xCenter] + $mux_x) / 2.0 / $dbu}] [expr {([$scan_pin yCenter] + $mux_y) / 2.0 / $dbu}]] \
    -buffer_name clock_scan -net_name clock_scan]
[sta::sta_to_db_inst $scan_buffer] setDoNotTouch 1

# Delay buffers after a net's driver until the mean arrival of a branch
# reaches its target; a buffer adds about 20 ps.
proc delay_branch {net_name branch target} {
    set count 0
    set step 20.0
    set average [lindex [dict get [branch_means [trace_clock_tree $::root_net]] $branch] 0]
    while {$target - $average > $step / 2} {
        insert_buffer -net $net_name -buffer_cell $::clock_delay_buffer \
            -buffer_name clock_delay -net_name clock_delay
        estimate_parasitics -placement
        incr count
        set last $average
        set average [lindex [dict get [branch_means [trace_clock_tree $::root_net]] $branch] 0]
        set step [expr {$average - $last}]
    }
    puts [format "%s: %d delay buffers, mean %.1f ps against %s" $branch $count $average $target]
}

# root delay to the core_clk target, then each divided branch behind its gate
delay_branch $root_net core_clk $insertion_target(core_clk)
foreach {clock gate} $divided_gates {
    set gate_net [[[$block findInst $gate] findITerm GCLK] getNet]
    delay_branch [$gate_net getName] $clock $insertion_target(divided)
}
report_branches "after the delays"

# A tree buffer with many loads gives slow edges at all of them: where the
# slowest load's slew on the estimate passes the resize limit, the buffer
# becomes the largest clock buffer, which keeps the tree's stages as they are.
proc resize_slow_clock_drivers {} {
    set strongest [[ord::get_db] findMaster $::clock_root_buffer]
    set resized 0
    foreach driver [dict get [trace_clock_tree $::root_net] drivers] {
        lassign $driver inst net
        set master [[$inst getMaster] getName]
        if {![regexp {^BUF} $master] || $master eq $::clock_root_buffer} {
            continue
        }
        set slowest 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set slowest [expr {max($slowest, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
            }
        }
        if {$slowest > $::clock_slew_resize} {
            $inst swapMaster $strongest
            incr resized
        }
    }
    estimate_parasitics -placement
    puts "tree buffers resized for slew: $resized"
}

# A net of the tree whose loads lie far from its driver gives a slow edge
# at the far loads. Those loads whose slew on the estimate passes the
# split limit get a buffer of their own at their centre, which shortens
# the wire behind the driver; one pass over the tree, far loads first.
proc split_slow_clock_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    foreach driver [dict get [trace_clock_tree $::root_net] drivers] {
        set net [lindex $driver 1]
        set slow {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
            if {$slew > $::clock_slew_split} {
                lappend slow $iterm
            }
        }
        if {[llength $slow] == 0 || [llength $slow] == [llength [$net getITerms]] - 1} {
            continue
        }
        set x 0
        set y 0
        foreach iterm $slow {
            lassign [$iterm getAvgXY] found pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set location [list [expr {$x / double([llength $slow]) / $dbu}] [expr {$y / double([llength $slow]) / $dbu}]]
        insert_buffer -load_pins [lmap iterm $slow {sta::db_to_sta_pin $iterm}] -buffer_cell $::clock_root_buffer \
            -location $location -buffer_name clock_split -net_name clock_split
        incr split
    }
    estimate_parasitics -placement
    puts "clock nets split for slew: $split"
}
if {$clock_slew_split > 0} {
    resize_slow_clock_drivers
    split_slow_clock_nets
    report_branches "after the slow nets"
}

# how far an arrival misses a target: a late pin counts in full, an early
# one a quarter, since delay buffers can close an early gap but not a late one
proc lateness {arrival target} {
    if {$arrival > $target} {
        return [expr {$arrival - $target}]
    }
    return [expr {0.25 * ($target - $arrival)}]
}

proc buffered_nets {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found [$output getNet]
                lappend queue [$output getNet]
            }
        }
    }
    return $found
}

proc slowest_load {net} {
    set slowest 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set slowest [expr {max($slowest, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
        }
    }
    return $slowest
}

proc latest_load {net skip} {
    set latest 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getInst] ne $skip} {
            set latest [expr {max($latest, [clock_arrival [sta::db_to_sta_pin $iterm]])}]
        }
    }
    return $latest
}

# A macro clock pin loads a tree leaf like fifty registers, so each pin gets
# a buffer of its own beside it. That buffer is fed from the net of its gated
# tree, reached through buffers alone, that brings the pin nearest the lead
# ahead of the branch mean without holding back or slowing the other loads
# of that net; the eight likeliest nets are tried.
set means [branch_means [trace_clock_tree $root_net]]
foreach pin $macro_pins {
    lassign $pin iterm net_name
    set inst [$iterm getInst]
    set root [$block findNet $net_name]
    $iterm connect $root
    lassign [$iterm getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [sta::db_to_sta_pin $iterm] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_macro -net_name clock_macro]
    set buffer [sta::sta_to_db_inst $buffer]
    set buffer_input [$buffer findITerm A]
    estimate_parasitics -placement
    set macro_pin [sta::db_to_sta_pin $iterm]
    set buffer_delay [expr {[clock_arrival $macro_pin] - [clock_arrival [sta::db_to_sta_pin $buffer_input]]}]
    set target [expr {[lindex [dict get $means [dict get $macro_branch [$inst getName]]] 0] - $macro_lead}]

    set guesses {}
    foreach net [buffered_nets $root] {
        set driver [$net getFirstOutput]
        if {[$driver getInst] eq $buffer} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        set guess [expr {[clock_arrival [sta::db_to_sta_pin $driver]] + $buffer_delay + 0.05 * $distance}]
        lappend guesses [list [expr {[lateness $guess $target] + 0.2 * $distance}] $net]
    }
    set best {}
    foreach guess [lrange [lsort -real -index 0 $guesses] 0 7] {
        set net [lindex $guess 1]
        $buffer_input disconnect
        estimate_parasitics -placement
        set before [latest_load $net $buffer]
        $buffer_input connect $net
        estimate_parasitics -placement
        set cost [expr {[lateness [clock_arrival $macro_pin] $target] + 2 * max(0, [latest_load $net $buffer] - $before)}]
        if {[slowest_load $net] > $clock_slew_aim} {
            set cost [expr {$cost + 1000}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net]
        }
    }
    $buffer_input disconnect
    $buffer_input connect [lindex $best 1]

    # an early net is brought to the target by delay buffers ahead of the macro's buffer
    estimate_parasitics -placement
    set arrival [clock_arrival $macro_pin]
    set step 20.0
    set delays 0
    while {$target - $arrival > $step / 2 && $step > 2 && $delays < 6} {
        insert_buffer -load_pins [sta::db_to_sta_pin $buffer_input] -buffer_cell $clock_delay_buffer \
            -buffer_name clock_macro_delay -net_name clock_macro_delay
        incr delays
        estimate_parasitics -placement
        set last $arrival
        set arrival [clock_arrival $macro_pin]
        set step [expr {$arrival - $last}]
    }
}
estimate_parasitics -placement

# Where the registers at the two ends of a crossing between core_clk and a
# divided clock lie further apart than the budget, the core_clk register,
# always the earlier one, gets a delay buffer in front of its clock pin,
# one buffer for the registers of a leaf net.
proc balance_crossings {} {
    set tree [trace_clock_tree $::root_net]
    set branch_of {}
    foreach sink [dict get $tree sinks] {
        dict set branch_of [get_full_name [lindex $sink 0]] [lindex $sink 1]
    }
    set early {}
    foreach pair $::crossings {
        set branches [lmap pin $pair {dict get $branch_of $pin}]
        if {"core_clk" ni $branches || [lindex $branches 0] eq [lindex $branches 1]} {
            continue
        }
        set core [lindex $pair [lsearch $branches core_clk]]
        set other [lindex $pair [expr {1 - [lsearch $branches core_clk]}]]
        if {[clock_arrival [get_pins $other]] - [clock_arrival [get_pins $core]] > $::crossing_budget} {
            dict set early $core 1
        }
    }
    set by_net {}
    foreach name [dict keys $early] {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        dict lappend by_net [[$iterm getNet] getName] [get_pins $name]
    }
    dict for {net pins} $by_net {
        insert_buffer -buffer_cell $::crossing_clock_buffer -load_pins $pins \
            -buffer_name clock_crossing -net_name clock_crossing
    }
    estimate_parasitics -placement
    puts "crossings: [dict size $early] core_clk registers delayed behind [dict size $by_net] buffers"
    return [dict size $early]
}
set crossings [crossing_pairs [trace_clock_tree $root_net]]
for {set round 0} {$round < 3} {incr round} {
    if {[balance_crossings] == 0} {
        break
    }
}
report_branches "after the macros and crossings"
foreach pin $macro_pins {
    set iterm [lindex $pin 0]
    set inst [$iterm getInst]
    set branch [dict get $macro_branch [$inst getName]]
    set arrival [clock_arrival [sta::db_to_sta_pin $iterm]]
    puts [format "%-40s %-4s %6.1f ps, %5.1f ps ahead of the %s mean" [$inst getName] [[$iterm getMTerm] getName] \
        $arrival [expr {[lindex [dict get $means $branch] 0] - $arrival}] $branch]
}

# the chains are stitched again in the order of the built tree's leaves
if {$restitch_chains} {
    source $flow_dir/restitch.tcl
    source_settings scan
    restitch_chains $layout_dir/$chain_file $layout_dir/$tree_chain_file
    estimate_parasitics -placement
}

save_stage 7_cts
report_stage 7_cts
