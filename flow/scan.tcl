source [file join [file dirname [info script]] common.tcl]
source_settings scan
load_stage 5_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# tree of a clock net, through clock gates and buffers up to a tree root
proc tree_of {net} {
    global tree_cache tree_roots root_tree
    if {[info exists tree_cache($net)]} {
        return $tree_cache($net)
    }
    set tree $root_tree
    set driver [driver_of $net]
    if {$driver ne {}} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set root [lsearch -exact [dict values $tree_roots] [$inst getName]]
        if {$root >= 0} {
            set tree [lindex [dict keys $tree_roots] $root]
        } elseif {[string match ICG* $master]} {
            set tree [tree_of [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set tree [tree_of [[$inst findITerm A] getNet]]
        }
    }
    set tree_cache($net) $tree
    return $tree
}

# a buffer, inverter or tie cell left without loads goes, with what fed only it
proc prune {net} {
    if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
        return
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
        return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
        return
    }
    set input {}
    set pin [$inst findITerm A]
    if {$pin ne "NULL"} {
        set input [$pin getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne {} && $input ne "NULL"} {
        prune $input
    }
}

# registers by clock tree
set trees [list $root_tree {*}[dict keys $tree_roots]]
foreach tree $trees {
    set members($tree) {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set tree [tree_of [[$inst findITerm CLK] getNet]]
    set tree_of_register($inst) $tree
    set box [$inst getBBox]
    lappend members($tree) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# every chain gets the same length; each tree fills as many whole chains of its
# own as it can, and the registers left over from all trees share the rest.
set total 0
foreach tree $trees {
    incr total [llength $members($tree)]
}
set length [expr {($total + $chain_count - 1) / $chain_count}]
set own_chains 0
foreach tree $trees {
    set whole($tree) [expr {[llength $members($tree)] / $length}]
    incr own_chains $whole($tree)
}
set shared_chains [expr {$chain_count - $own_chains}]

# registers along a strip in bands from south to north, or back, each band
# walked the other way from the one before
proc walk {registers northward} {
    global order_band dbu
    set band [expr {round($order_band * $dbu)}]
    set rows {}
    foreach register $registers {
        dict lappend rows [expr {[lindex $register 1] / $band}] $register
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$northward} {
        set keys [lreverse $keys]
    }
    set path {}
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend path {*}$row
        set eastward [expr {!$eastward}]
    }
    return $path
}

# north along the west half of a strip and back south along the east half,
# so that both ends of the chain lie at the south edge with the scan pins
proc strip_path {registers} {
    set sorted [lsort -integer -index 0 $registers]
    set half [expr {[llength $sorted] / 2}]
    set path {}
    foreach register [concat [walk [lrange $sorted 0 [expr {$half - 1}]] 1] [walk [lrange $sorted $half end] 0]] {
        lappend path [lindex $register 2]
    }
    return $path
}

# a tree's left-over block lies where its x order comes nearest to the
# registers that fill no chain of their own, so that the shared chains stay short.
set small {}
foreach tree $trees {
    if {$whole($tree) == 0} {
        lappend small {*}$members($tree)
    }
}
set chains {}
set left_over {}
foreach tree $trees {
    set sorted [lsort -integer -index 0 $members($tree)]
    set rest [expr {[llength $sorted] - $whole($tree) * $length}]
    set slot $whole($tree)
    if {$rest > 0 && $whole($tree) > 0 && [llength $small] > 0} {
        set centre [expr {[tcl::mathop::+ {*}[lmap register $small {lindex $register 0}]] / [llength $small]}]
        set best {}
        for {set position 0} {$position <= $whole($tree)} {incr position} {
            set index [expr {min($position * $length, [llength $sorted] - 1)}]
            set distance [expr {abs([lindex $sorted $index 0] - $centre)}]
            if {$best eq {} || $distance < $best} {
                set best $distance
                set slot $position
            }
        }
    }
    set from 0
    for {set strip 0} {$strip <= $whole($tree)} {incr strip} {
        if {$strip == $slot} {
            if {$rest > 0} {
                lappend left_over {*}[strip_path [lrange $sorted $from [expr {$from + $rest - 1}]]]
            }
            incr from $rest
        }
        if {$strip < $whole($tree)} {
            lappend chains [strip_path [lrange $sorted $from [expr {$from + $length - 1}]]]
            incr from $length
        }
    }
}
set count [llength $left_over]
for {set chain 0} {$chain < $shared_chains} {incr chain} {
    lappend chains [lrange $left_over [expr {$chain * $count / $shared_chains}] [expr {($chain + 1) * $count / $shared_chains - 1}]]
}
foreach chain $chains {
    if {[llength $chain] == 0} {
        error "[llength $chains] chains for $total registers leave a chain empty"
    }
}

# a synchronizer's first stage must feed nothing but its second stage, so the
# second stage follows it in the chain and takes its scan input from it.
proc next_stage {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set level 0} {$level < 3} {incr level} {
        set next {}
        foreach load [loads_of $net] {
            set master [[[$load getInst] getMaster] getName]
            if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
                return [$load getInst]
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set next [[[$load getInst] findITerm Y] getNet]
            }
        }
        if {$next eq {}} {
            break
        }
        set net $next
    }
    error "no second stage found after [$inst getName]"
}

foreach inst [array names tree_of_register] {
    if {![string match $synchronizer_first_stages [$inst getName]]} {
        continue
    }
    set second [next_stage $inst]
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set members_now [lindex $chains $chain]
        set at [lsearch -exact $members_now $second]
        if {$at >= 0} {
            lset chains $chain [lreplace $members_now $at $at]
        }
    }
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set members_now [lindex $chains $chain]
        set at [lsearch -exact $members_now $inst]
        if {$at >= 0} {
            lset chains $chain [linsert $members_now [expr {$at + 1}] $second]
        }
    }
    puts "[$second getName] follows [$inst getName]"
}

# ports in the order of the chains' first registers from west to east
set starts {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set box [[lindex $chains $chain 0] getBBox]
    lappend starts [list $chain [$box xMin]]
}
set port_of {}
set index 0
foreach entry [lsort -integer -index 1 $starts] {
    dict set port_of [lindex $entry 0] $index
    incr index
}

# stitching
set lockup [[ord::get_db] findMaster $lockup_master]
set latches 0
set released {}
set summary {}
set lengths {}
set report [open $layout_dir/$chain_file w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set port [dict get $port_of $chain]
    set input [$block findBTerm "$scan_in_port\[$port\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$input getName]]
        $input connect $net
    }
    set elements {}
    set previous {}
    foreach inst [lindex $chains $chain] {
        set tree $tree_of_register($inst)
        if {$previous ne {} && $tree ne $tree_of_register($previous)} {
            set name scan_lockup_${port}_$latches
            set latch [odb::dbInst_create $block $lockup $name]
            set output [odb::dbNet_create $block ${name}_q]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm Q] connect $output
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            lappend elements [list latch $name $tree_of_register($previous)]
            incr latches
            set net $output
        }
        set scan_input [$inst findITerm SI]
        set old [$scan_input getNet]
        if {$old ne "NULL" && $old ne $net} {
            lappend released [$old getName]
        }
        reconnect $scan_input $net
        lappend elements [list register [$inst getName] $tree]
        set net [[$inst findITerm QN] getNet]
        set previous $inst
    }

    # the port's constant driver gives way to the last register
    set output [$block findBTerm "$scan_out_port\[$port\]"]
    set port_net [$output getNet]
    set driver [driver_of $port_net]
    if {$driver eq {}} {
        error "[$output getName] has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $driver_master]} {
        set pin [$driver_inst findITerm A]
        lappend released [[$pin getNet] getName]
        reconnect $pin $net
    } elseif {[string match TIE* $driver_master]} {
        $output disconnect
        $output connect $net
        odb::dbInst_destroy $driver_inst
        odb::dbNet_destroy $port_net
    } else {
        error "[$output getName] is driven by $driver_master, not by a buffer or a tie cell"
    }

    set registers [llength [lsearch -all -index 0 $elements register]]
    set trees_here {}
    foreach element $elements {
        if {[lindex $element 2] ni $trees_here} {
            lappend trees_here [lindex $element 2]
        }
    }
    set line "chain $port [$input getName] [$output getName] registers $registers latches [expr {[llength $elements] - $registers}] trees [join $trees_here ,]"
    puts $report $line
    lappend summary $line
    lappend lengths $registers
    foreach element $elements {
        puts $report "  [lindex $element 0] [lindex $element 1] [lindex $element 2]"
    }
}
close $report

# pruning can remove a later net of the list, so nets are found again by name
foreach name [lsort -unique $released] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        prune $net
    }
}

# summary
foreach line $summary {
    puts $line
}
puts "registers $total in [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $latches lockup latches"
foreach tree $trees {
    puts "  $tree: [llength $members($tree)] registers, $whole($tree) chains of its own"
}

save_stage 5_scan
