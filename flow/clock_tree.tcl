# The tree is traced from a net through buffers, inverters, the root mux and
# clock gates down to register and macro clock pins. Each sink is tagged with
# the divider gate it lies behind, or core_clk.
proc trace_clock_tree {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        error "no clock net $net_name"
    }
    set gate_branch {}
    foreach {clock gate} $::divided_gates {
        dict set gate_branch $gate $clock
    }
    set sinks {}
    set tree_pins {}
    set drivers {}
    set queue [list [list $net core_clk 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net branch inversions
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [sta::db_to_sta_pin $iterm]
            if {[$master isBlock]} {
                lappend sinks [list $pin $branch macro $inversions]
                lappend tree_pins $pin
                continue
            }
            set is_gate [string match ICG* [$master getName]]
            if {$is_gate && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend outputs $other
                }
            }
            if {!$is_gate && [get_property $pin is_register_clock]} {
                lappend sinks [list $pin $branch register $inversions]
                lappend tree_pins $pin
            } elseif {$is_gate || [regexp {^(BUF|INV|HB)} [$master getName]]
                    || [$inst getName] eq $::clock_root_mux} {
                set next_branch $branch
                if {[dict exists $gate_branch [$inst getName]]} {
                    set next_branch [dict get $gate_branch [$inst getName]]
                }
                set next_inversions $inversions
                if {[regexp {^INV} [$master getName]]} {
                    incr next_inversions
                }
                set output [lindex $outputs 0]
                lappend tree_pins $pin [sta::db_to_sta_pin $output]
                lappend drivers [list $inst [$output getNet] $next_branch $next_inversions]
                lappend queue [list [$output getNet] $next_branch $next_inversions]
            } else {
                error "clock net [$net getName] reaches [$inst getName]/[[$iterm getMTerm] getName], neither a register nor a tree cell"
            }
        }
    }
    return [dict create sinks $sinks pins $tree_pins drivers $drivers]
}

# clock arrival at a pin in ps, the latest rise over the clocks and corners that reach it
proc clock_arrival {pin} {
    return [expr {1e12 * [sta::Pin_arrival $pin rise max]}]
}

proc mean {values} {
    if {[llength $values] == 0} {
        return 0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# mean register arrival of each branch, in ps
proc branch_means {tree} {
    set arrivals {}
    foreach sink [dict get $tree sinks] {
        lassign $sink pin branch kind
        if {$kind eq "register"} {
            dict lappend arrivals $branch [clock_arrival $pin]
        }
    }
    set means {}
    dict for {branch values} $arrivals {
        dict set means $branch [list [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
    return $means
}

proc register_clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return {}
}

# Register pairs with a data path between two branches, as clock pins
# {launch capture}, found from the divided registers forwards and backwards.
# Only D inputs count, since the scan path is timed in shift mode alone.
proc crossing_pairs {tree} {
    set branch_of {}
    foreach sink [dict get $tree sinks] {
        lassign $sink pin branch kind
        if {$kind eq "register"} {
            dict set branch_of [get_full_name $pin] $branch
        }
    }
    set pairs {}
    dict for {name branch} $branch_of {
        if {$branch eq "core_clk"} {
            continue
        }
        set clock_pin [get_pins $name]
        set inst [get_cells -of_objects $clock_pin]
        foreach start [get_fanin -to [get_pins -of_objects $inst -filter "lib_pin_name == D"] -startpoints_only] {
            set start_name [get_full_name $start]
            if {[dict exists $branch_of $start_name] && [dict get $branch_of $start_name] ne $branch} {
                dict set pairs [list $start_name $name] 1
            }
        }
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            foreach end [get_fanout -from $output -endpoints_only] {
                if {[get_property $end lib_pin_name] ne "D"} {
                    continue
                }
                set end_clock [register_clock_pin [get_cells -of_objects $end]]
                if {$end_clock eq ""} {
                    continue
                }
                set end_name [get_full_name $end_clock]
                if {[dict exists $branch_of $end_name] && [dict get $branch_of $end_name] ne $branch} {
                    dict set pairs [list $name $end_name] 1
                }
            }
        }
    }
    return [dict keys $pairs]
}

proc root_clock_net {} {
    foreach iterm [[[ord::get_db_block] findInst $::clock_root_mux] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getNet] getName]
        }
    }
    error "the root mux $::clock_root_mux has no output net"
}
