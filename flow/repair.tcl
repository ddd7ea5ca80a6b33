source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_tree.tcl
source_settings cts
load_corner_stage 7_cts

# the constraints again, now with the port budgets on the built tree
set ::clock_tree_built 1
read_constraints
restrict_cells
set_wire_models
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
puts "after the tree\n[clock_slacks]"

# A buffer between every port and the logic, also where the constraints
# hold a port constant, since the pin switches outside the functional mode.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {!$logic} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_buffer]
    } else {
        set buffer [insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_buffer]
    }
    # setup repair would take the buffers off the bounded reset paths again
    [sta::sta_to_db_inst $buffer] setDoNotTouch 1
    incr port_buffers
}
puts "ports given a buffer: $port_buffers"
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_hold $hold_margin

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

save_stage 8_repair
report_stage 8_repair
