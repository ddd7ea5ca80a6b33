source [file join [file dirname [info script]] common.tcl]
source_settings pins
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# a port name gives the port or its bits, lowest bit first
proc ports_named {names} {
    set found {}
    foreach name $names {
        set bits {}
        foreach bterm [$::block getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} {
                lappend bits [list 0 $bterm]
            } elseif {[regexp "^$name\\\[(\\d+)\\\]\$" $port -> index]} {
                lappend bits [list $index $bterm]
            }
        }
        if {[llength $bits] == 0} {
            error "no port is named $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend found [lindex $bit 1]
        }
    }
    return $found
}

# x of the nearest track of a vertical layer
proc on_track {layer x} {
    set grid [[$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
    set best [lindex $grid 0]
    foreach track $grid {
        if {abs($track - $x) < abs($best - $x)} {
            set best $track
        }
    }
    return $best
}

# north edge in the cluster's order, layers taken in turn
set north [ports_named $north_ports]
set count [llength $north]
set pitch [expr {double([$core dx]) / $count}]
set top [expr {([$die yMax] - $pin_length * $dbu / 2) / double($dbu)}]
set index 0
set last -1
foreach bterm $north {
    set layer [lindex $north_layers [expr {$index % [llength $north_layers]}]]
    set x [on_track $layer [expr {round([$core xMin] + ($index + 0.5) * $pitch)}]]
    if {$x <= $last} {
        error "no free track for [$bterm getName]"
    }
    set last $x
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    place_pin -pin_name [$bterm getName] -layer $layer \
        -location [list [expr {$x / double($dbu)}] $top] -pin_size [list $width $pin_length]
    incr index
}
puts [format "north edge: %d pins, one every %.3f um" $count [expr {$pitch / $dbu}]]

# south edge around core_clk
set middle [lsearch -exact $south_ports core_clk]
set west [ports_named [lrange $south_ports 0 [expr {$middle - 1}]]]
set east [ports_named [lrange $south_ports [expr {$middle + 1}] end]]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set bottom [expr {([$die yMin] + $pin_length * $dbu / 2) / double($dbu)}]
set width [expr {[[[ord::get_db_tech] findLayer $south_layer] getWidth] / double($dbu)}]
set step [expr {round($south_pitch * $dbu)}]
set offset [expr {-[llength $west]}]
foreach bterm [concat $west [ports_named core_clk] $east] {
    set x [on_track $south_layer [expr {$centre + $offset * $step}]]
    place_pin -pin_name [$bterm getName] -layer $south_layer \
        -location [list [expr {$x / double($dbu)}] $bottom] -pin_size [list $width $pin_length]
    incr offset
}

# every port has its place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on either edge"
    }
}

save_stage 2_pins
