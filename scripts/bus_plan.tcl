# Bus facts of one database

set database $::env(BUS_PLAN_DB)
set out $::env(BUS_PLAN_OUT)

proc say {text} {
    puts "bus-plan: $text"
    flush stdout
}

if {[catch {

if {![file readable $database]} {
    error "$database is missing"
}
read_db $database
set block [ord::get_db_block]
set level [$block getName]
if {$level ni {sgu_slice sgu_top}} {
    error "$database holds $level, neither sgu_slice nor sgu_top"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set stream [open $out w]

proc emit {args} {
    puts $::stream [join $args \t]
}

proc um {value} {
    return [format %.3f [expr {$value / $::dbu}]]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc bterm_centre {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        error "port [$bterm getName] has no pin"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    return [list [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Sum the routed wire of a net by layer
proc routed_layers {wire} {
    set lengths {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} continue
            set dx [expr {[$box xMax] - [$box xMin]}]
            set dy [expr {[$box yMax] - [$box yMin]}]
            dict incr lengths [[$box getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
        }
    }
    return $lengths
}

# Describe one net: routed length by layer, or the half perimeter of its pins when it has no wire
proc net_facts {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [inst_centre [$iterm getInst]] x y
            set x [expr {$x * $::dbu}]
            set y [expr {$y * $::dbu}]
        }
        lappend points [list $x $y]
    }
    foreach bterm [$net getBTerms] {
        lassign [bterm_centre $bterm] layer x y
        lappend points [list [expr {$x * $::dbu}] [expr {$y * $::dbu}]]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set lengths [routed_layers $wire]
        set total 0
        set layers {}
        dict for {layer length} $lengths {
            set total [expr {$total + $length}]
            lappend layers "$layer=[um $length]"
        }
        return [list routed [um $total] [join $layers ,]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    if {[llength $points] < 2} {
        return [list placed 0.000 -]
    }
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list placed [um $hpwl] -]
}

proc term_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Write one step of a chain: the net, its driver and its loads
proc chain_step {start step net} {
    lassign [net_facts $net] state length layers
    set driver -
    set driver_master -
    set driver_x -
    set driver_y -
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            set driver [term_name $iterm]
            set driver_master [[[$iterm getInst] getMaster] getName]
            lassign [$iterm getAvgXY] found driver_x driver_y
            if {$found} {
                set driver_x [um $driver_x]
                set driver_y [um $driver_y]
            } else {
                lassign [inst_centre [$iterm getInst]] driver_x driver_y
            }
        } elseif {[$iterm isInputSignal]} {
            lappend loads "[term_name $iterm]:[[[$iterm getInst] getMaster] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [$bterm getName]
            set driver_master port
            lassign [bterm_centre $bterm] layer driver_x driver_y
        } else {
            lappend loads "[$bterm getName]:port"
        }
    }
    emit chain $start $step [plain [$net getName]] $state $length $layers $driver $driver_master $driver_x $driver_y \
        [llength $loads] [join $loads " "]
}

# Follow a net back through repeaters to the cell that drives it
proc trace_back {start net} {
    for {set step 0} {$step < 40} {incr step} {
        chain_step $start $step $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![repeater [$driver getInst]]} {
            return
        }
        set next ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            error "repeater [plain [[$driver getInst] getName]] has no input net"
        }
        set net $next
    }
    error "$start: more than 40 repeaters"
}

# Follow a net forward through repeaters while it has one load
proc trace_forward {start net} {
    for {set step 0} {$step < 40} {incr step} {
        chain_step $start $step $net
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set port_loads 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                incr port_loads
            }
        }
        if {[llength $loads] != 1 || $port_loads > 0 || ![repeater [[lindex $loads 0] getInst]]} {
            return
        }
        set next [[[lindex $loads 0] getInst] getFirstOutput]
        if {$next eq "NULL" || [$next getNet] eq "NULL"} {
            return
        }
        set net [$next getNet]
    }
    error "$start: more than 40 repeaters"
}

# Count the nets that carry routed wire
set routed 0
set signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
set die [$block getDieArea]
emit block $level $database [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] $routed $signal
say "$level: $signal signal nets, $routed of them routed"

# Write the registers and macros with their places
set registers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|ICG|fake)} $master]} continue
    emit register [plain [$inst getName]] $master {*}[inst_centre $inst]
    incr registers
}
say "$level: $registers registers and macros"

set bus_ports {bin_* bout_* gap_in gap_out rd_*}
if {$level eq "sgu_slice"} {

    # Write the slice's pins and trace each into the slice
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![matches $name $bus_ports]} continue
        emit pin $name [$bterm getIoType] {*}[bterm_centre $bterm]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            error "pin $name has no net"
        }
        if {[$bterm getIoType] eq "INPUT"} {
            trace_forward $name $net
        } else {
            trace_back $name $net
        }
    }
} else {

    # Write the slice instances and their pins
    set slices 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sgu_slice"} continue
        incr slices
        set name [plain [$inst getName]]
        set box [$inst getBBox]
        emit slice $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![matches $pin $bus_ports]} continue
            set layer -
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [[$geometry getTechLayer] getName]
                }
            }
            set box [$iterm getBBox]
            emit slice_pin $name $pin $layer [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [um [expr {([$box yMin] + [$box yMax]) / 2}]]

            # Trace every input back to its driver, and gap_out and the read outputs on to their loads
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                emit open $name/$pin
                continue
            }
            if {[$iterm isInputSignal]} {
                trace_back $name/$pin $net
            } elseif {$pin eq "gap_out" || [string match rd_* $pin]} {
                trace_forward $name/$pin $net
            } elseif {[llength [$net getITerms]] < 2} {
                emit open $name/$pin
            }
        }
    }
    if {$slices != 4} {
        error "$database holds $slices slice instances, not 4"
    }

    # Write the request port and read port pins of the top
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match mreq_* $name] && ![regexp {^rd\d_} $name]} continue
        emit pin $name [$bterm getIoType] {*}[bterm_centre $bterm]
        if {[$bterm getIoType] eq "OUTPUT" && [string match mreq_* $name]} {
            trace_back $name [$bterm getNet]
        }
    }
}

close $stream
say "wrote $out"

} message]} {
    say "FAIL, $message"
    exit 1
}
