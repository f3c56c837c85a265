# Hold ECO report

# Judge the routed database on its own extraction
# This session extracts, so it writes no database.
source [file join [file dirname [info script]] eco_hold_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] eco_common.tcl]

define_process_corner -ext_model_index 0 X
eco_constraints 5_6_eco_hold_after
set_propagated_clock [all_clocks]
eco_hold_report after
