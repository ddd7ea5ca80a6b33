source [file join [file dirname [info script]] common.tcl]
source_settings place
load_stage 4_pdn
read_constraints
restrict_cells
check_constraints
set_wire_models
check_macros
check_supplies

# one tie cell beside each constant pin, as at the macros' write masks
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
        dict set tie_masters [[$inst getMaster] getName] 1
    }
}
foreach master [dict keys $tie_masters] {
    repair_tie_fanout -separation $tie_separation [get_lib_pins */$master/[expr {[string match TIEHI* $master] ? "H" : "L"}]]
}

set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -timing_driven -routability_driven -density $place_density

save_stage 5_global_place
