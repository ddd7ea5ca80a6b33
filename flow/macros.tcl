source [file join [file dirname [info script]] common.tcl]
source_settings floorplan
source_settings macros
load_stage 2_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set grid_y [expr {round($macro_grid_y * $dbu)}]

proc snap {value origin step} {
    return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# x extent of the north pins whose names match
proc pin_span {pattern} {
    set low {}
    set high {}
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set box [$bterm getBBox]
        if {$low eq "" || [$box xMin] < $low} {
            set low [$box xMin]
        }
        if {$high eq "" || [$box xMax] > $high} {
            set high [$box xMax]
        }
    }
    if {$low eq ""} {
        error "no pin matches $pattern"
    }
    return [list $low $high]
}

# lane strips lie under their own pin groups
for {set lane 0} {$lane < 8} {incr lane} {
    set strip($lane) [pin_span "ret${lane}_*"]
}
set trace_span [pin_span "trace_data*"]
set strip_width [expr {([lindex $strip(7) 1] - [lindex $strip(0) 0]) / 8.0 / $dbu}]

# the ingress registers of a lane, with their share of the logic, sit above its macros
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set registers 0
set ingress 0
foreach register [all_registers -cells] {
    incr registers
    if {[regexp $ingress_pattern [get_full_name $register]]} {
        incr ingress
    }
}
if {$ingress == 0} {
    error "no ingress register matches $ingress_pattern"
}
set ingress_depth [expr {$cell_area * $ingress / $registers / 8 / $utilization / $strip_width}]
puts [format "lane strip %.2f um wide, ingress %d of %d registers, %.2f um deep" \
    $strip_width $ingress $registers $ingress_depth]

# macros by name
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $way_pattern $name -> lane way]} {
        set macro($lane,$way) $inst
    } elseif {[regexp $fifo_pattern $name -> half]} {
        set macro(fifo,$half) $inst
    } else {
        error "macro $name has no place in the plan"
    }
}
if {[array size macro] != 18} {
    error "found [array size macro] of the 18 macros"
}

# Macro origins sit on the rows and on the M4 pitch of the pins. The
# obstructions cover M1 to M3 up to the macro edge, so the partners of a
# pair stand at least their spacing apart (64 nm on the site grid), and
# the two ways of a stack 0.96 um.
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    $inst setPlacementStatus FIRM
}

set macro_width [[$macro(0,0) getMaster] getWidth]
set macro_height [[$macro(0,0) getMaster] getHeight]
set pitch_x [expr {($macro_width + round($pair_spacing * $dbu) + $site_width - 1) / $site_width * $site_width}]
set pitch_y [expr {($macro_height + $grid_y - 1) / $grid_y * $grid_y}]
set upper_y [expr {([$core yMax] - round($ingress_depth * $dbu) - $macro_height) / $grid_y * $grid_y}]

# way stacks back to back on the boundary between lanes 2k and 2k+1
set stacks {}
for {set pair 0} {$pair < 4} {incr pair} {
    set even [expr {2 * $pair}]
    set odd [expr {$even + 1}]
    set boundary [snap [expr {([lindex $strip($even) 1] + [lindex $strip($odd) 0]) / 2}] [$core xMin] $site_width]
    for {set way 0} {$way < 2} {incr way} {
        set y [expr {$upper_y - $way * $pitch_y}]
        put_macro $macro($even,$way) [expr {$boundary - $pitch_x}] $y R0
        put_macro $macro($odd,$way) $boundary $y MY
    }
    lappend stacks [list [expr {$boundary - $pitch_x}] [expr {$upper_y - $pitch_y}] \
        [expr {$boundary + $macro_width}] [expr {$upper_y + $macro_height}]]
}

# FIFO halves back to back under the trace data pins
set boundary [snap [expr {([lindex $trace_span 0] + [lindex $trace_span 1]) / 2}] [$core xMin] $site_width]
put_macro $macro(fifo,0) [expr {$boundary - $pitch_x}] $upper_y R0
put_macro $macro(fifo,1) $boundary $upper_y MY
lappend stacks [list [expr {$boundary - $pitch_x}] $upper_y \
    [expr {$boundary + $macro_width}] [expr {$upper_y + $macro_height}]]

# keep-outs: rows cut by the halo, and the stack with its halo and the
# slivers between its macros closed to cells
cut_rows -halo_width_x $pin_side_halo -halo_width_y $halo
foreach stack $stacks {
    lassign $stack x0 y0 x1 y1
    odb::dbBlockage_create $block \
        [expr {$x0 - round($pin_side_halo * $dbu)}] [expr {$y0 - round($halo * $dbu)}] \
        [expr {$x1 + round($pin_side_halo * $dbu)}] [expr {$y1 + round($halo * $dbu)}]
}

check_macros
save_stage 3_macros
