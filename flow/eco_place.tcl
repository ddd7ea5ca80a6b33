# Fill gives way to new and resized cells: it is lifted, the changed cells
# are legalized with every other cell locked, and the fill comes back where
# no changed cell stands, with its names and places.
proc lift_fill {} {
    set ::lifted_fill {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            lappend ::lifted_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }
    return [llength $::lifted_fill]
}

proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# the cells that are new or have another master than before
proc changed_cells {before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

proc legalize_changed {changed} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set_placement_padding -global -left 0 -right 0
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

proc restore_fill {changed} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set taken {}
    foreach inst $changed {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    set dropped {}
    foreach cell $::lifted_fill {
        lassign $cell name master x y orient
        set width [[$db findMaster $master] getWidth]
        set overlap 0
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                lassign $span low high
                if {$x < $high && $x + $width > $low} {
                    set overlap 1
                    break
                }
            }
        }
        if {$overlap} {
            lappend dropped $name
            continue
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    global_connect
    puts "fill cells restored: $restored, given way: [llength $dropped]"
    return $dropped
}
