# Slice views from the slice flow's database

# Load one corner only: with several loaded, write_timing_model gives every view
# the slow clock-to-output
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate the wires once the cells are placed
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { set placed 1; break }
}
if {$placed} { estimate_parasitics -placement }

# Drive the clock port ideally, since the model would otherwise count its driving
# cell into every arc
set_input_transition 0 [get_ports clk]

# Write the abstract once, from the slow session
if {$::env(VIEW_CORNER) eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/sgu_slice.lef
}
write_timing_model -library_name sgu_slice_$::env(VIEW_CORNER) -cell_name sgu_slice \
    $::env(VIEW_DIR)/sgu_slice_$::env(VIEW_CORNER).lib
puts "slice views: $::env(VIEW_CORNER) from [file tail $::env(VIEW_ODB)]"
