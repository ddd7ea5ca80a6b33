set out $::env(SYNTH_DIR)
set top $::env(TOP)
set libs $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# libraries
# the first library sets the units, and the macro's typical view goes last
foreach vt $::env(SYNTH_VT) {
    foreach group {SEQ INVBUF AO OA SIMPLE} {
        read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $libs/fakeregfile_128x64.lib

# flops without a scan twin (DFFHQx4, negative-edge and set-reset ones), latches and the platform's
# weakest sizes are barred
set_dont_use {DFFHQx4_* DFFL* DFFASR* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_thread_count $::env(THREADS)

# scan netlist report
if {[lindex $argv 0] eq "report"} {
    read_rtl -top $top $out/$top.v
    link_design -as_written
    read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
    report_checks -path_count 40 > $out/scan_paths.txt
    report_cell_usage -flat > $out/scan_cells.txt

    set kinds {}
    set area 0.0
    foreach cell [get_cells *] {
        dict incr kinds [get_property $cell ref_name]
        set area [expr {$area + [get_property $cell area]}]
    }
    set count(all) 0
    foreach group {macro flop gate LVT RVT SLVT} {
        set count($group) 0
    }
    dict for {kind number} $kinds {
        incr count(all) $number
        switch -glob $kind {
            fakeregfile_* { incr count(macro) $number; continue }
            SDFH* { incr count(flop) $number }
            ICG* { incr count(gate) $number }
        }
        switch -glob $kind {
            *_ASAP7_75t_L { incr count(LVT) $number }
            *_ASAP7_75t_R { incr count(RVT) $number }
            *_ASAP7_75t_SL { incr count(SLVT) $number }
        }
    }
    set standard [expr {$count(all) - $count(macro)}]
    set channel [open $out/cell_count.txt w]
    puts $channel [format "%-34s %8d" "instances (cells and macros)" $count(all)]
    puts $channel [format "%-34s %8d" "macros" $count(macro)]
    puts $channel [format "%-34s %8d" "standard cells" $standard]
    puts $channel [format "%-34s %8d" "scan flops" $count(flop)]
    puts $channel [format "%-34s %8d" "clock gates" $count(gate)]
    foreach vt {LVT RVT SLVT} {
        puts $channel [format "%-34s %8d %5.1f%%" "$vt cells" $count($vt) [expr {100.0 * $count($vt) / $standard}]]
    }
    puts $channel [format "%-34s %10.1f" "area (um2)" $area]
    close $channel

    # the specification allows at most 28% of the cells in SLVT
    if {$count(SLVT) > 0.28 * $standard} {
        error "SLVT cells are [expr {100.0 * $count(SLVT) / $standard}]% of the standard cells"
    }
    exit
}

# design
read_rtl -top $top {*}$::env(RTL_FILES)
if {$::env(SKID_DEPTH) ne ""} {
    read_rtl -parameter SKID_DEPTH=$::env(SKID_DEPTH)
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# the scan flops that replace the mapped ones below are about 30 ps slower in clock to output and setup
set_path_margin -setup -to [all_registers -data_pins] 30

# synthesis
synthesize -stages $out/stages
write_netlist $out/$top.mapped.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
write_register_record -flat $out/registers.txt

# scan flops
# each flop becomes the scan flop of its size with the same D, CLK and QN; scan_en drives SE, and SI
# takes the flop's own output until the chains are stitched after placement
set channel [open $out/$top.mapped.v]
set text [read $channel]
close $channel
set swapped [regsub -all {DFFHQN(x[123]_ASAP7_75t_[LRS]+)( +\S+ +\()(\n +)\.QN\(([^)]*)\),} $text \
    {SDFH\1\2\3.QN(\4),\3.SE(scan_en),\3.SI(\4),} text]
if {[regexp {DFFHQN|DFFHQx4} $text]} {
    error "a flop of the netlist has no scan twin"
}
set channel [open $out/$top.v w]
puts -nonewline $channel $text
close $channel
puts "scan flops: $swapped"
