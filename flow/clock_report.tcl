source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_tree.tcl
source_settings cts
source_settings clock_report
set mode $::env(MODE)
set corner $::env(CORNER)

# a limit given on the command line replaces the setting, as in max_skew=40
foreach override $::env(CLOCK_LIMITS) {
    lassign [split $override =] name value
    if {![info exists $name]} {
        error "no clock limit $name"
    }
    set $name $value
}

set slow_corner $corner
read_libraries
read_db $::env(DB)
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    set_wire_models
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints

# The timer passes no clock edge through a gate whose test enable is held
# high, so in shift mode scan_en is left free; the gate's clock arc does not
# depend on it. Arrivals are nominal, without on-chip variation.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
unset_timing_derate

set port [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
set tree [trace_clock_tree $port]
set failures {}
set lines [list "clock tree from $port, $mode mode, $corner, arrivals without on-chip variation" \
    "insertion is held to its target at $insertion_corner, skew, crossing spread and slew at every corner"]

# insertion and skew per branch
set arrivals {}
set macros {}
foreach sink [dict get $tree sinks] {
    lassign $sink pin branch kind inversions
    if {$inversions % 2} {
        lappend failures "[get_full_name $pin] is clocked inverted"
    }
    set arrival [clock_arrival $pin]
    if {$arrival < 0 || $arrival > 1e6} {
        lappend failures "[get_full_name $pin] has no clock arrival"
        continue
    }
    dict set arrival_of [get_full_name $pin] $arrival
    dict set branch_of [get_full_name $pin] $branch
    if {$kind eq "register"} {
        dict lappend arrivals $branch $arrival
    } else {
        dict lappend macros $branch $arrival
    }
}
lappend lines "" [format "%-12s %9s %10s %9s %9s %9s %9s  %s" branch registers "mean (ps)" target min max skew "macro lead"]
foreach branch {core_clk half_clk quarter_clk} {
    if {![dict exists $arrivals $branch]} {
        lappend failures "no register is clocked through the $branch branch"
        continue
    }
    set values [dict get $arrivals $branch]
    set average [mean $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set target [expr {$branch eq "core_clk" ? $insertion_target(core_clk) : $insertion_target(divided)}]
    set lead {}
    if {[dict exists $macros $branch]} {
        set early [lmap value [dict get $macros $branch] {expr {$average - $value}}]
        set lead [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
    lappend lines [format "%-12s %9d %10.1f %9d %9.1f %9.1f %9.1f  %s" $branch [llength $values] $average $target $low $high [expr {$high - $low}] $lead]
    if {$corner eq $insertion_corner && abs($average - $target) > $insertion_tolerance * $target} {
        lappend failures [format "%s: mean insertion %.1f ps is not within %.0f %% of %d ps" $branch $average [expr {100 * $insertion_tolerance}] $target]
    }
    if {$high - $low > $max_skew} {
        lappend failures [format "%s: skew %.1f ps over %s ps" $branch [expr {$high - $low}] $max_skew]
    }
}

# Crossing pairs come from the functional timing graph; shift mode reads
# the pairs that the functional run of the same layout wrote.
if {$mode eq "func"} {
    set pairs [crossing_pairs $tree]
    set file [open $::env(PAIRS) w]
    puts $file [join $pairs \n]
    close $file
} else {
    set file [open $::env(PAIRS)]
    set pairs [split [string trim [read $file]] \n]
    close $file
}
if {[llength $pairs] == 0} {
    lappend failures "no crossing between the branches was found"
}
set spreads {}
foreach pair $pairs {
    lassign $pair launch capture
    set kinds [lsort [list [dict get $branch_of $launch] [dict get $branch_of $capture]]]
    set delta [expr {abs([dict get $arrival_of $capture] - [dict get $arrival_of $launch])}]
    if {![dict exists $spreads $kinds] || $delta > [lindex [dict get $spreads $kinds] 0]} {
        dict set spreads $kinds [list $delta $launch $capture [dict incr counts $kinds]]
    } else {
        dict incr counts $kinds
    }
}
lappend lines "" "crossing register pairs, largest clock arrival difference"
dict for {kinds worst} $spreads {
    lassign $worst delta launch capture
    lappend lines [format "  %-24s %6d pairs  %6.1f ps  %s -> %s" [join $kinds /] [dict get $counts $kinds] $delta $launch $capture]
    if {"core_clk" in $kinds && $delta > $max_crossing_spread} {
        lappend failures [format "%s: crossing registers %.1f ps apart, over %s ps (%s, %s)" [join $kinds /] $delta $max_crossing_spread $launch $capture]
    }
}

# slew at every pin of the tree: buffers, gates, the mux and clock pins
set worst {}
set over 0
foreach pin [dict get $tree pins] {
    set slew [get_property $pin slew_max]
    lappend worst [list $slew [get_full_name $pin]]
    if {$slew > $max_clock_slew} {
        incr over
    }
}
set worst [lsort -real -decreasing -index 0 $worst]
lappend lines "" [format "clock slew over %d tree pins, limit %s ps; the largest:" [llength $worst] $max_clock_slew]
foreach item [lrange $worst 0 4] {
    lappend lines [format "  %6.1f ps  %s" {*}$item]
}
if {$over > 0} {
    lappend failures "$over clock tree pins have a slew over $max_clock_slew ps"
}

lappend lines ""
foreach failure $failures {
    lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "clock targets missed: $mode $corner" : "clock targets met: $mode $corner"}]
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $failures] > 0} {
    exit 1
}
