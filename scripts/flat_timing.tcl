# Flat timing across both levels

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set path_count $::env(FLAT_PATHS)
file mkdir $out/liberty

proc progress {text} {
    puts "flat-timing: $::mode $::corner: $text"
    flush stdout
}

proc need {path what} {
    if {![file readable $path]} {
        error "$what $path is missing"
    }
    return $path
}

if {[catch {

# List the corner's standard cells, every Vt
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
        lappend libraries $nldm/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.$suffix
    }
}

# Drop the when condition on the clock gates' output arcs
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, which leaves every
# gated register unclocked in shift mode. A run-time copy without the condition times them.
set read_list {}
foreach library $libraries {
    need $library "Liberty"
    if {![string match *_SEQ_* $library]} {
        lappend read_list $library
        continue
    }
    set stream [open $library]
    set text [read $stream]
    close $stream
    set dropped [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$dropped == 0} {
        error "no clock gate condition found in $library"
    }
    set copy $out/liberty/[file tail $library]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    lappend read_list $copy
}

# Add the macros, which have a typical view only
foreach macro $::env(FLAT_MACROS) {
    lappend read_list [need $nldm/$macro.lib "Liberty"]
}

progress "reading [llength $read_list] Liberty files"
foreach library $read_list {
    read_liberty $library
}

# Link both netlists, the slice's under each instance
progress "reading $::env(FLAT_SLICE_NETLIST) and $::env(FLAT_TOP_NETLIST)"
read_verilog [need $::env(FLAT_SLICE_NETLIST) "slice netlist"]
read_verilog [need $::env(FLAT_TOP_NETLIST) "top netlist"]
link_design sgu_top

# Check that each named slice is an instance of the slice netlist
set slices $::env(FLAT_SLICES)
foreach slice $slices {
    if {[llength [get_cells $slice]] != 1 || [get_property [get_cells $slice] ref_name] ne "sgu_slice"} {
        error "$slice is not an instance of sgu_slice"
    }
}
set cell_count [llength [get_cells -hierarchical *]]
progress "linked sgu_top, $cell_count instances"

# Read the parasitics, the slice's once for each instance
proc read_parasitics {} {
    progress "reading $::env(FLAT_TOP_SPEF)"
    read_spef $::env(FLAT_TOP_SPEF)
    foreach slice $::slices {
        progress "reading $::env(FLAT_SLICE_SPEF) into $slice"
        read_spef -path $slice $::env(FLAT_SLICE_SPEF)
    }
}

if {$::env(FLAT_TOP_SPEF) eq "none"} {
    progress "no parasitics: wires are not counted"
    set spef_count 0
} else {
    # Keep the netlist's divider for every file
    # A SPEF of a flat layout may divide by | because its names hold slashes. Read as it is, each such
    # name matches the escaped name in the Verilog netlist, while set_path_divider | would lose them.
    foreach spef [list [need $::env(FLAT_TOP_SPEF) "top SPEF"] [need $::env(FLAT_SLICE_SPEF) "slice SPEF"]] {
        set stream [open $spef]
        set header [read $stream 2000]
        close $stream
        if {![regexp {\*DIVIDER [/|]\s} $header]} {
            error "$spef divides its names by neither / nor |"
        }
    }
    read_parasitics
    set spef_count [expr {1 + [llength $slices]}]
}

# Read the mode's constraints, with the tree built
progress "reading $::env(FLAT_SDC)"
set ::clock_tree_built 1
read_sdc [need $::env(FLAT_SDC) "SDC"]
if {$mode eq "func"} {
    # Hold the scan enable low, as sign-off does for the inserted scan ports in this mode
    set_case_analysis 0 [get_ports scan_en]

    # Check that the scan inputs reach only scan flops' SI pins with SE held at 0
    set scan_inputs [get_ports scan_in*]
    set scan_endpoints {}
    foreach path_end [sta::find_timing_paths -from $scan_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend scan_endpoints [$path_end pin]
    }
    set unheld {}
    foreach pin $scan_endpoints {
        set enable_value ""
        if {![catch {get_property $pin lib_pin_name} pin_name] && $pin_name eq "SI"} {
            foreach sibling [get_pins -of_objects [get_cells -of_objects $pin]] {
                if {[get_property $sibling lib_pin_name] eq "SE"} {
                    set enable_value [sta::pin_sim_logic_value $sibling]
                }
            }
        }
        if {$enable_value ne "0"} {
            lappend unheld [get_full_name $pin]
        }
    }
    if {[llength $scan_endpoints] == 0} {
        error "the scan_in ports reach no endpoint"
    }
    if {[llength $unheld] > 0} {
        error "[llength $unheld] of [llength $scan_endpoints] endpoints of the scan_in ports are no SI pin with SE held at 0, the first [lindex $unheld 0]"
    }

    # Drop setup from the scan inputs
    # With SE at 0 no scan flop takes SI, but the cells' setup check on SI has no condition on SE,
    # so the ports' half-period budget would still be timed. Shift mode times them at the shift period.
    set_false_path -setup -from $scan_inputs
    progress "[llength $scan_endpoints] SI pins behind the scan_in ports have SE held at 0, setup from the ports dropped"
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again
# Once the SDC has asked for an arrival, the timer keeps each net's reduced model, and a load set
# after that would not reach it. Reading the files once more after every constraint avoids this.
if {$spef_count > 0} {
    read_parasitics
}

# Count register and macro clock pins that no clock reaches
set macro_cells {}
foreach macro $::env(FLAT_MACROS) {
    lappend macro_cells {*}[get_cells -hierarchical -filter "ref_name == $macro"]
}
set macro_clock_pins [get_pins -of_objects $macro_cells -filter "is_clock"]
set sinks [lsort -unique [concat [all_registers -clock_pins] $macro_clock_pins]]
set unclocked 0
foreach pin $sinks {
    if {[llength [get_property $pin clocks]] == 0} {
        if {$unclocked < 10} {
            progress "no clock reaches [get_full_name $pin]"
        }
        incr unclocked
    }
}
progress "$unclocked of [llength $sinks] register and macro clock pins have no clock"

# Check the annotation
set unannotated 0
if {$spef_count > 0} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set stream [open $out/annotation.rpt w]
    puts $stream $annotation
    close $stream
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
            $annotation -> listed names partial partial_names]} {
        error "report_parasitic_annotation gave no count of unannotated drivers"
    }

    # Count only drivers that have a load, since extraction writes no net for an unused input
    foreach name [split [string trim $names] \n] {
        set name [string trim $name]
        if {[llength [get_ports -quiet $name]] > 0} {
            set net [get_nets -quiet $name]
        } else {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        }
        set loads {}
        if {$net ni {"" NULL}} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        }
        if {[llength $loads] > 0} {
            incr unannotated
            progress "$name drives [llength $loads] pins and has no parasitics"
        }
    }

    # Count every driver whose net is annotated only in part, as across a badly joined boundary
    foreach name [lrange [split [string trim $partial_names] \n] 0 9] {
        progress "[string trim $name] has parasitics for only part of its net"
    }
    incr unannotated $partial
    progress "$listed drivers without parasitics and $partial with part of them, $unannotated counted"
}

# Measure slack
progress "timing"
set setup_wns [sta::format_time [sta::worst_slack_cmd max] 3]
set hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]
set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
set hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 3]
set setup_failing [llength [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001]]
set hold_failing [llength [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001]]
progress "setup WNS $setup_wns ps, TNS $setup_tns ps, $setup_failing failing endpoints"
progress "hold WNS $hold_wns ps, TNS $hold_tns ps, $hold_failing failing endpoints"

# Report the worst paths, the endpoints first and then each path in full
foreach {side name} {max setup min hold} {
    report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -format end > $out/$name.rpt
    report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $out/$name.rpt
}

# Measure clock arrivals in func mode
if {$mode eq "func"} {
    source $::env(FLAT_SCRIPTS)/clock_skew.tcl
}

# Time the stages of the buses
source $::env(FLAT_SCRIPTS)/bus_stages.tcl

# Write the figures
set stream [open $out/figures.tsv w]
puts $stream "mode\t$mode"
puts $stream "corner\t$corner"
puts $stream "cells\t$cell_count"
puts $stream "spef_files\t$spef_count"
puts $stream "unannotated_drivers\t$unannotated"
puts $stream "unclocked_pins\t$unclocked"
puts $stream "setup_wns_ps\t$setup_wns"
puts $stream "setup_tns_ps\t$setup_tns"
puts $stream "setup_failing_endpoints\t$setup_failing"
puts $stream "hold_wns_ps\t$hold_wns"
puts $stream "hold_tns_ps\t$hold_tns"
puts $stream "hold_failing_endpoints\t$hold_failing"
close $stream
progress "done"

} message]} {
    puts "flat-timing: $mode $corner: ERROR $message"
    exit 1
}
