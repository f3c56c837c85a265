# Clock arrival at every flop and SRAM clock pin

# Find the edge that clocks a sink, from its clock-to-output or check arcs
proc active_edge {vertex} {
    set found ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" setup hold}} continue
        set found [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
    }
    $edges finish
    return $found
}

# Collect the sinks: edge-triggered registers other than macros, and every clock pin of a macro
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $::env(FLAT_MACROS)} {
        lappend flop_pins $pin
    }
}
progress "clock arrivals at [llength $flop_pins] flop and [llength $macro_clock_pins] macro clock pins"

# Write the early and late arrival of the active edge, less the edge's own time
set stream [open $out/clock_arrivals.tsv w]
puts $stream "clock\tlevel\tkind\tpin\tearly_ps\tlate_ps"
set several 0
foreach {kind pins} [list flop $flop_pins sram $macro_clock_pins] {
    foreach pin $pins {
        set name [get_full_name $pin]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            incr several
            progress "$name has [llength $clocks] clocks"
            continue
        }
        set clock [get_name [lindex $clocks 0]]
        set vertex [lindex [$pin vertices] 0]
        set edge [active_edge $vertex]
        if {$edge eq ""} {
            error "no clock arc found at $name"
        }
        set edge_time [[sta::find_clock $clock] time $edge]
        set arrivals {}
        foreach side {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
            if {$path eq "NULL"} {
                error "no $side arrival at $name"
            }
            lappend arrivals [sta::format_time [expr {[$path arrival] - $edge_time}] 2]
        }
        set level sgu_top
        foreach slice $slices {
            if {[string match $slice/* $name]} {
                set level $slice
            }
        }
        puts $stream [join [list $clock $level $kind $name {*}$arrivals] \t]
    }
}
close $stream
if {$several > 0} {
    error "$several clock pins have no clock or more than one"
}
