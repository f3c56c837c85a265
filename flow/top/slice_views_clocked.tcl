# Slice views from the slice's clocked database

source [file dirname [info script]]/slice_views.tcl

# Measure the clock latency from the slice's clk pin to its registers and to its banks
# The view gives only the shortest and longest tree path, and the longest is a bank's, so the top's
# taps take the registers' mean from here.
source [file dirname [info script]]/clock_arrival.tcl
if {!$tree_built} {
    error "slice views: [file tail $::env(VIEW_ODB)] has no clock tree to measure"
}
set registers {}
set banks {}
foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend banks $pin
    } else {
        lappend registers $pin
    }
}
set file [open $::env(VIEW_DIR)/sgu_slice_latency_$::env(VIEW_CORNER).txt w]
puts $file "registers [clock_spread $registers *]"
puts $file "banks [clock_spread $banks *]"
close $file
puts "slice views: clock latency at $::env(VIEW_CORNER)\n[exec cat $::env(VIEW_DIR)/sgu_slice_latency_$::env(VIEW_CORNER).txt]"
