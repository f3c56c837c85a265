# Slice views from the slice flow's database

# Load one corner only: with several loaded, write_timing_model gives every view
# the slow clock-to-output
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Check whether the slice's tree is built
set tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} { set tree_built 1; break }
}

# Read the functional constraints without their port driver
# write_timing_model counts the clock port's driving cell into every arc, which would make the top
# read hold at the slice's pins about 25 ps better than flat timing does.
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
set count [regsub -all -line {^set_driving_cell .*$} $text {} text]
if {$count != 1} { error "slice views: found $count set_driving_cell lines in $::env(VIEW_SDC), expected 1" }
set view_sdc $::env(VIEW_DIR)/sgu_slice_views_$::env(VIEW_CORNER).sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built $tree_built
read_sdc $view_sdc

# Read the routed parasitics, or estimate the wires once the cells are placed
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { set placed 1; break }
}
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} elseif {$placed} {
    estimate_parasitics -placement
}

# Write the abstract once, from the slow session
if {$::env(VIEW_CORNER) eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/sgu_slice.lef
}
write_timing_model -library_name sgu_slice_$::env(VIEW_CORNER) -cell_name sgu_slice \
    $::env(VIEW_DIR)/sgu_slice_$::env(VIEW_CORNER).lib

# Zero the model's clock tree paths while the slice's tree is not built
# Until then they hold the raw clk net and its unbuffered clock gates (0.3 to 3.2 ns), which the
# top, on ideal clocks, takes off every setup and clock-to-output arc at the slice's pins. The arcs
# are written with the slice's flops on the ideal clock, which is where the top's flops are.
if {!$tree_built} {
    set view $::env(VIEW_DIR)/sgu_slice_$::env(VIEW_CORNER).lib
    set file [open $view]
    set text [read $file]
    close $file
    set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
    set count [regsub -all $pattern $text {\10.0\20.0\3} text]
    if {$count != 2} { error "slice views: found $count clock tree paths in $view, expected 2" }
    set file [open $view w]
    puts -nonewline $file $text
    close $file
    puts "slice views: clock tree paths set to 0 in [file tail $view], the slice's tree is not built"
}

puts "slice views: $::env(VIEW_CORNER) from [file tail $::env(VIEW_ODB)]"
