source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
read_corner_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# names in the edit list are the netlist's, with the hierarchy's brackets bare
proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

source $flow_dir/eco_place.tcl
set masters [cell_masters]
puts "fill cells lifted: [lift_fill]"

# edits
set added {}
set touched {}
set near {}
set channel [open $::env(ECO_EDITS)]
while {[gets $channel line] >= 0} {
    set words [split $line]
    switch [lindex $words 0] {
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        cell {
            lassign $words - name master
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            lappend added $inst
            foreach connection [lrange $words 3 end] {
                lassign [split $connection =] pin net
                if {$net ne ""} {
                    [$inst findITerm $pin] connect [find_net $net]
                    dict set touched $net 1
                }
            }
        }
        connect {
            lassign $words - name pin net
            set iterm [[find_instance $name] findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
                $iterm disconnect
            }
            $iterm connect [find_net $net]
            dict set touched $net 1
        }
        disconnect {
            lassign $words - name pin
            set iterm [[find_instance $name] findITerm $pin]
            dict set touched [[$iterm getNet] getName] 1
            $iterm disconnect
        }
        near {
            lassign $words - name other
            dict set near $name [[find_instance $other] getLocation]
        }
        remove {
            set inst [find_instance [lindex $words 1]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
            odb::dbInst_destroy $inst
        }
        default {
            error "edit not understood: $line"
        }
    }
}
close $channel

# nets that the removals left without a pin
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

# placement
# each new cell starts at the middle of the cells it connects to, leaving out
# the clock and scan enable nets, and only the new cells move when legalized
foreach inst $added {
    if {[dict exists $near [$inst getName]]} {
        $inst setLocation {*}[dict get $near [$inst getName]]
        $inst setPlacementStatus PLACED
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[$neighbour getPlacementStatus] ni {PLACED LOCKED FIRM}} {
                continue
            }
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        error "[$inst getName] connects to no placed cell"
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
}
set changed [changed_cells $masters]
legalize_changed $changed
set dropped [restore_fill $changed]
check_placement -verbose

set channel [open $layout_dir/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
set channel [open $layout_dir/fill_given_way.txt w]
puts $channel [join $dropped \n]
close $channel
save_stage 1_logic
