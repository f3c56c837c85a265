# Layout geometry for the violation map

proc say {text} {
    puts "route-violations: $text"
    flush stdout
}

if {[catch {

set path $::env(VIOLATIONS_DB)
set out $::env(VIOLATIONS_GEOMETRY)
if {![file readable $path]} {
    error "$path is missing"
}
read_db $path
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
say "read [$block getName] from $path"

proc um {value} {
    return [format %.4f [expr {$value / $::dbu}]]
}

proc box_um {box} {
    return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

set stream [open $out w]
puts $stream "design [$block getName]"
puts $stream "database [file normalize $path]"
puts $stream "die [box_um [$block getDieArea]]"

# Write the top region's width, which the outline stores on the block
set property [odb::dbDoubleProperty_find $block sgu_top_region_width]
if {$property eq "NULL"} {
    puts $stream "top_width none"
} else {
    puts $stream "top_width [format %.4f [$property getValue]]"
}

# Write each macro with the bounding box of its signal pins
set macros 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} {
        error "[$inst getName] ([$master getName]) is not placed"
    }
    if {[string match BLOCK* $type]} {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            if {[$box dx] == 0 && [$box dy] == 0} continue
            if {$pins eq {}} {
                set pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                lassign $pins x0 y0 x1 y1
                set pins [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
            }
        }
        if {$pins eq {}} {
            error "macro [$inst getName] has no signal pin shape"
        }
        lassign $pins x0 y0 x1 y1
        puts $stream "macro [$inst getName] [$master getName] [$inst getOrient] [box_um [$inst getBBox]] [um $x0] [um $y0] [um $x1] [um $y1]"
        incr macros
        continue
    }
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} { incr pins }
    }
    puts $stream "cell [$inst getName] [$master getName] $pins [box_um [$inst getBBox]]"
    incr cells
}

# Write the rows, which leave out the macros and their halos
set rows 0
foreach row [$block getRows] {
    puts $stream "row [box_um [$row getBBox]]"
    incr rows
}
# Write the clock nets, and whether each has a non-default rule
set clocks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    puts $stream "clock_net [$net getName] [expr {[$net getNonDefaultRule] ne "NULL"}]"
    incr clocks
}
puts $stream "end $macros $cells $rows $clocks"
close $stream
say "wrote $macros macros, $cells cells, $rows rows and $clocks clock nets to $out"

} message]} {
    puts "route-violations: ERROR $message"
    exit 1
}
