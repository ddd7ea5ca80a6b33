source [file join [file dirname [info script]] common.tcl]
source_settings place
load_stage 5_scan
read_constraints
restrict_cells
set_wire_models

# placement repair
estimate_parasitics -placement
# scan_en is held by case analysis, and its buffer tree would be left out without -case_ports
repair_design -case_ports

# Sizing and buffering only: the logic stays as synthesized, which keeps
# the equivalence proof of this netlist short.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_macros
check_constraints

save_stage 6_place

# report: cells without taps, endcaps, fill and decap; macros included
set block [ord::get_db_block]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]
set placed 0
set slvt 0
set macros 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isEndCap]
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    incr placed
}

file mkdir $layout_dir/reports
set report [open $layout_dir/reports/place.rpt w]
puts $report [format "core %.3f x %.3f um" [expr {[$core dx] / sqrt($dbu2)}] [expr {[$core dy] / sqrt($dbu2)}]]
puts $report [format "utilization %.1f %% (cells and macros), %.1f %% (with taps)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
puts $report "placed instances $placed (macros $macros)"
puts $report [format "slvt cells %.1f %%" [expr {100.0 * $slvt / ($placed - $macros)}]]
puts $report [format "setup at %s, %.0f %% ocv" $slow_corner [expr {100 * $ocv_derate}]]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
    if {[llength $ends] == 0} {
        puts $report "  $name: no paths"
        continue
    }
    set slack [get_property [lindex $ends 0] slack]
    set line [format "  %s: worst slack %.1f ps" $name $slack]
    if {[info exists setup_slack_target($name)]} {
        append line [format ", target %s ps, %s" $setup_slack_target($name) \
            [expr {$slack >= $setup_slack_target($name) ? "met" : "missed"}]]
    }
    puts $report $line
}
puts $report [format "  total negative slack %.1f ps" [total_negative_slack -max]]

# congestion estimate
set_global_routing_layer_adjustment $signal_layers $route_adjustment
sta::with_output_to_variable routes {
    global_route -allow_congestion -verbose -congestion_report_file $layout_dir/reports/place_congestion.rpt
}
regexp {Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $routes -> usage horizontal vertical overflow
regexp {Tightest area ([^\n]*)} $routes -> tightest
puts $report "global route: usage $usage %, overflow $overflow (horizontal $horizontal, vertical $vertical)"
puts $report "  tightest area $tightest"

# static drop without activity, fed over every M9 strap and with the macros'
# Liberty power, so only an estimate at this corner
foreach layer [array names layer_resistance] {
    set_layer_rc -layer $layer -resistance $layer_resistance($layer)
}
foreach net {VDD VSS} {
    sta::with_output_to_variable drop {
        analyze_power_grid -net $net
    }
    regexp {Percentage drop\s*:\s*([0-9.]+) %} $drop -> percent
    puts $report "static drop estimate $net: $percent %"
}
close $report
puts [read [open $layout_dir/reports/place.rpt]]

sta::redirect_file_begin $layout_dir/reports/place_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
sta::redirect_file_end
