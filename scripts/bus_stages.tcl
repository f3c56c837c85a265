# Slack of the bus stages in a flat session

set stage_file $::env(FLAT_SCRIPTS)/bus_stages.tsv
if {![file readable $stage_file]} {
    error "the bus stage list $stage_file is missing"
}

proc plain_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# Return the level that holds a pin: a slice instance or the top
proc pin_level {pin} {
    if {[regexp {^(u_slice\d+)/} [plain_name $pin] -> slice]} {
        return $slice
    }
    return top
}

proc pin_arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise eq "" || $fall eq ""} {
        error "[plain_name $pin] has no arrival"
    }
    return [expr {max($rise, $fall)}]
}

# List the registers and macros by name, without the escapes
set stage_cells [all_registers -cells]
foreach macro $::env(FLAT_MACROS) {
    lappend stage_cells {*}[get_cells -hierarchical -filter "ref_name == $macro"]
}
set cell_names {}
foreach cell $stage_cells {
    lappend cell_names [list [plain_name $cell] $cell]
}

proc match_cells {patterns} {
    set found {}
    foreach entry $::cell_names {
        foreach pattern $patterns {
            if {[string match $pattern [lindex $entry 0]]} {
                lappend found [lindex $entry 1]
                break
            }
        }
    }
    return $found
}

# Resolve one end of a stage into the options of find_timing_paths
proc stage_end {option text what} {
    if {$text eq "any" || $text eq "-"} {
        return {}
    }
    if {![regexp {^(cells|ports|pins|open):(.+)$} $text -> kind list]} {
        error "$what '$text' is neither any nor cells:, ports:, pins: or open:"
    }
    set patterns [split $list ,]
    switch $kind {
        cells { set objects [match_cells $patterns] }
        ports { set objects [get_ports -quiet $patterns] }
        pins - open { set objects [get_pins -quiet $patterns] }
    }
    if {[llength $objects] == 0} {
        error "$what '$text' matches nothing"
    }
    if {$kind eq "open"} {
        return [list open [llength $objects]]
    }
    return [list $option $objects]
}

# Time every stage of the list
set stream [open $out/bus_stages.tsv w]
puts $stream [join {bus stage side slack_ps endpoints startpoint endpoint from_level to_level crossing_ps} \t]

set file [open $stage_file]
set header [gets $file]
if {$header ne [join {bus stage from_station from to_station to through untimed} \t]} {
    error "$stage_file begins with '$header', not the stage header"
}
set stage_count 0
while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 8} {
        error "$stage_file: '$line' has [llength $fields] fields, not 8"
    }
    lassign $fields bus stage from_station from to_station to through untimed
    set label "$bus $stage"
    set options [concat [stage_end -from $from "$label from"] [stage_end -through $through "$label through"]]
    set ending [stage_end -to $to "$label to"]

    # Count an open end, which has no check
    if {[lindex $ending 0] eq "open"} {
        foreach side {max min} {
            puts $stream [join [list $bus $stage $side open [lindex $ending 1] - - - - -] \t]
        }
        incr stage_count
        continue
    }
    lappend options {*}$ending

    foreach side {max min} {
        set ends [sta::find_timing_paths {*}$options -path_delay $side -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]

        # Record a stage that the mode's constraints leave untimed, where the list allows it
        if {[llength $ends] == 0} {
            if {"$mode:$side" ni [split $untimed ,]} {
                error "$label: no $side path is timed"
            }
            puts $stream [join [list $bus $stage $side untimed 0 - - - - -] \t]
            continue
        }
        # Keep the worst path
        set worst [lindex $ends 0]
        foreach end $ends {
            if {[$end slack] < [$worst slack]} {
                set worst $end
            }
        }
        set slack [sta::format_time [$worst slack] 3]
        set start [get_property $worst startpoint]
        set end_pin [$worst pin]

        # Find where the worst path leaves its first level and enters its last, from its launch on
        set pins [lreverse [[$worst path] pins]]
        set start_name [plain_name $start]
        set first_index [lsearch -exact [lmap pin $pins {plain_name $pin}] $start_name]
        if {$first_index < 0} {
            error "$label: the startpoint $start_name is not on its own path"
        }
        set pins [lrange $pins $first_index end]
        set first_level [pin_level [lindex $pins 0]]
        set last_level [pin_level [lindex $pins end]]
        set crossing -
        if {$side eq "max" && $first_level ne $last_level} {
            set leave ""
            set enter ""
            foreach pin $pins {
                set level [pin_level $pin]
                if {$level eq $first_level} {
                    set leave $pin
                } elseif {$level eq $last_level && $enter eq ""} {
                    set enter $pin
                }
            }
            # Pin arrivals are properties, already in the reporting unit (ps)
            set crossing [format %.3f [expr {[pin_arrival $enter] - [pin_arrival $leave]}]]
        }
        puts $stream [join [list $bus $stage $side $slack [llength $ends] [plain_name $start] [plain_name $end_pin] \
            $first_level $last_level $crossing] \t]
    }
    incr stage_count
}
close $file
close $stream
progress "$stage_count bus stages timed, see $out/bus_stages.tsv"
