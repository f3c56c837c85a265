# Hold ECO extraction

# Extract the swapped database in a session that writes no database
# extract_parasitics rewrites the wire encoding of every routed net in memory. Detailed routing
# that starts from such wires, in the same session or from a database written after it, reports
# about 670,000 violations, so the repair and routing sessions read this SPEF and never extract.
source [file join [file dirname [info script]] eco_hold_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_swapped.odb 5_5_eco_swapped.sdc

puts "ECO hold extract: extracting 5_5_eco_swapped.odb"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_eco_hold_before.spef
puts "ECO hold extract: wrote 5_6_eco_hold_before.spef"
