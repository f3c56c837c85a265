# Placement checks

set block [ord::get_db_block]
set failures {}

# Run check_setup's checks on the loaded constraints: unclocked registers, missing port delays,
# unconstrained endpoints, loops and generated clocks
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  lappend failures "timing: [lindex $problem 0] [lrange $problem 1 5]"
}

# Check that every macro is fixed, upright or mirrored, on the grid, inside the core and clear of the others
set grid [expr {max(1, round([[[ord::get_db] getTech] getManufacturingGrid]))}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro: $name is oriented [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend failures "macro: no macro found"
}

# Check that every supply pin is on a supply net of its kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr unconnected] <= 5} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$unconnected > 5} {
  lappend failures "supply: [expr {$unconnected - 5}] more unconnected supply pins"
}

# Check that every cell reaches the rails, once the placement is legal
if {$check_rails} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
      lappend failures "supply: [$net getName] fails check_power_grid: $message"
    }
  }
}

# Read the project's constraints again and fail on a name that matches nothing
# The finders are wrapped while the files are read, and the timing state is left as the last file set
# it, so these reads come after every other check.
set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach finder $finders {
  rename ::$finder ::unchecked_$finder
  proc ::$finder {args} [string map [list FINDER $finder] {
    set found [::unchecked_FINDER {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "FINDER $args"
    }
    return $found
  }]
}
set ::unmatched {}
foreach sdc $::env(CHECK_SDC_FILES) {
  if {[catch {source $sdc} message]} {
    lappend failures "sdc: $sdc stops: $message"
  }
  foreach query $::unmatched {
    lappend failures "sdc: $sdc: $query matches nothing"
  }
  set ::unmatched {}
}
foreach finder $finders {
  rename ::$finder {}
  rename ::unchecked_$finder ::$finder
}

# Report and stop the flow on any failure
foreach failure $failures {
  puts "Check: $failure"
}
if {[llength $failures]} {
  error "Check: [llength $failures] placement check failures"
}
puts "Check: constraints, macros and supplies are clean"
