# Scan chains stitched again on the built tree. Each chain keeps its
# registers, its lockup latches and its ports, as the scan stage chose them
# after the first placement; only the order inside each run of registers
# between two latches (a segment, which lies on one tree) changes. The
# registers of a segment are grouped by the leaf net of the tree that clocks
# them, so that most shift paths launch and capture on one leaf net, where
# the clock paths are common up to the leaf buffer. The groups follow each
# other in their order along the strip that the scan stage walked, and each
# group keeps that walk's order. A synchronizer's first stage stays directly
# ahead of its second stage, which it alone feeds.
#
# Reads the scan stage's chain file and writes the new order in the same
# form to the file given.

proc stitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# a buffer or inverter left without loads goes, with what fed only it
proc stitch_prune {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [stitch_driver $net]
    if {$driver eq {}} {
        return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    stitch_prune $input
}

proc stitch_reconnect {iterm net released_name} {
    upvar $released_name released
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} {
            return
        }
        lappend released [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
}

proc read_chain_file {path} {
    set chains {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^chain (\d+) (\S+) (\S+)} $line -> number input output]} {
            lappend chains [list $number $input $output {}]
        } elseif {[regexp {^\s+(register|latch) (\S+) (\S+)} $line -> kind name tree]} {
            set chain [lindex $chains end]
            lset chain 3 [concat [lindex $chain 3] [list [list $kind $name $tree]]]
            lset chains end $chain
        }
    }
    close $handle
    return $chains
}

proc restitch_chains {chain_file out_file} {
    set block [ord::get_db_block]
    set released {}
    set moved 0
    set relatched 0
    set hops 0
    set same_leaf 0
    set out [open $out_file w]
    foreach chain [read_chain_file $chain_file] {
        lassign $chain number input_name output_name elements
        # segments: runs of registers between latches, each with the net that enters it
        set input_net [[$block findBTerm $input_name] getNet]
        set segments {}
        set tree_of {}
        set current {}
        set entry $input_net
        foreach element $elements {
            lassign $element kind name tree
            dict set tree_of $name $tree
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "chain $number: no instance $name"
            }
            if {$kind eq "latch"} {
                lappend segments [list $entry $current latch $inst]
                set entry [[$inst findITerm Q] getNet]
                set current {}
            } else {
                lappend current $inst
            }
        }
        lappend segments [list $entry $current port [$block findBTerm $output_name]]

        set lines {}
        set registers 0
        set latches 0
        set first 1
        foreach segment $segments {
            lassign $segment entry members exit_kind exit
            # units: a register, or a synchronizer's two stages
            set units {}
            for {set index 0} {$index < [llength $members]} {incr index} {
                set inst [lindex $members $index]
                if {[string match $::synchronizer_first_stages [$inst getName]]} {
                    lappend units [list $index $inst [lindex $members [incr index]]]
                } else {
                    lappend units [list $index $inst]
                }
            }
            set groups {}
            foreach unit $units {
                set clock [[[lindex $unit 1] findITerm CLK] getNet]
                dict lappend groups [$clock getName] $unit
            }
            set ranked {}
            dict for {leaf group} $groups {
                set positions [lmap unit $group {lindex $unit 0}]
                lappend ranked [list [expr {[tcl::mathop::+ {*}$positions] / double([llength $positions])}] $group]
            }
            set order {}
            foreach entry_group [lsort -real -index 0 $ranked] {
                foreach unit [lindex $entry_group 1] {
                    lappend order {*}[lrange $unit 1 end]
                }
            }
            if {[llength $order] != [llength $members]} {
                error "chain $number: a segment of [llength $members] registers was ordered as [llength $order]"
            }
            for {set index 0} {$index < [llength $order]} {incr index} {
                if {[lindex $order $index] ne [lindex $members $index]} {
                    incr moved
                }
            }

            # stitch the segment in the new order
            if {!$first} {
                lappend lines [list latch [$latch_before getName] [dict get $tree_of [$latch_before getName]]]
            }
            set net $entry
            set previous {}
            foreach inst $order {
                stitch_reconnect [$inst findITerm SI] $net released
                if {$previous ne {}} {
                    incr hops
                    if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
                        incr same_leaf
                    }
                }
                set net [[$inst findITerm QN] getNet]
                set previous $inst
                lappend lines [list register [$inst getName] [dict get $tree_of [$inst getName]]]
                incr registers
            }
            if {$exit_kind eq "port"} {
                set old [$exit getNet]
                if {$old ne $net} {
                    $exit disconnect
                    $exit connect $net
                    lappend released [$old getName]
                }
            } else {
                stitch_reconnect [$exit findITerm D] $net released
                # the latch opens on the clock of the register that now feeds it
                set latch_clock [$exit findITerm CLK]
                set last_clock [[$previous findITerm CLK] getNet]
                if {[$latch_clock getNet] ne $last_clock} {
                    $latch_clock disconnect
                    $latch_clock connect $last_clock
                    incr relatched
                }
                set latch_before $exit
                incr latches
            }
            set first 0
        }
        puts $out "chain $number $input_name $output_name registers $registers latches $latches"
        foreach line $lines {
            puts $out "  [join $line { }]"
        }
    }
    close $out
    foreach name [lsort -unique $released] {
        stitch_prune [$block findNet $name]
    }
    puts "chains stitched on the tree: $moved registers moved, $same_leaf of $hops shift paths within one leaf net, $relatched lockup latches clocked anew"
}
