# Floorplan and scan target check
#
# Usage: openroad -no_init -exit scripts/check_targets.tcl, with
#   TARGETS_STAGE   floorplan (scan flops in, before placement) or placed (chains stitched)
#   TARGETS_DB      the database of that stage
#   TARGETS_CONFIG  the level's flow config.mk
# Exits non-zero on an unreadable input and after listing every missed target.

set failures 0
set checked 0

# Record one target
proc target {name ok detail} {
  global failures checked
  incr checked
  if {$ok} {
    puts "targets: pass  $name: $detail"
  } else {
    incr failures
    puts "targets: FAIL  $name: $detail"
  }
}

# Read the inputs, failing on any that is missing
foreach variable {TARGETS_DB TARGETS_CONFIG} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "targets: FAIL  input $variable is not set or not readable"
    exit 1
  }
}

# Targets of the slice, from the specification
set utilization_target 52.0
set utilization_tolerance 2.0
set halo_um 1.0
set macro_master fakeram_256x128
set macro_orientations {R0 MY}
set chain_count 4
set top_layer M6
set supply_layer M6

set stage [expr {[info exists ::env(TARGETS_STAGE)] ? $::env(TARGETS_STAGE) : ""}]
if {$stage ni {floorplan placed}} {
  puts "targets: FAIL  TARGETS_STAGE is '$stage', expected floorplan or placed"
  exit 1
}
read_db $::env(TARGETS_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Check the flow's settings
set config [read [open $::env(TARGETS_CONFIG)]]
set settings [dict create]
foreach line [split $config "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
foreach {key expected} [list MAX_ROUTING_LAYER $top_layer] {
  set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
  target "setting $key" [expr {$value eq $expected}] "$value, expected $expected"
}

# Measure utilization on the floorplan, as the specification defines it
if {$stage eq "floorplan"} {
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  target "utilization" [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% of the core less macros (%.1f%% with macros), target %.0f +/- %.0f" \
      $utilization $with_macros $utilization_target $utilization_tolerance]

  puts "targets: $checked checked, $failures failed"
  exit [expr {$failures > 0 ? 1 : 0}]
}

# Check the placed database
set die [$block getDieArea]
set core [$block getCoreArea]

# Check macro orientation and the row along the north edge
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
target "macro count" [expr {[llength $macros] == 5}] "[llength $macros] of $macro_master"
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  target "macro [$inst getName] orientation" [expr {$orient in $macro_orientations}] $orient
  set gap [expr {([$core yMax] - [$box yMax]) / $dbu}]
  target "macro [$inst getName] at the north edge" [expr {$gap >= 0 && $gap <= 1.0}] \
    [format "%.3f um below the core's top" $gap]
}

# Check the keep-out around each macro
set halo [expr {round($halo_um * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo
        && [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  target "keep-out of [$inst getName]" [expr {$intruders == 0}] "$intruders cells within $halo_um um"
}

# Collect the pins with their edge
proc pin_edge {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return [list none "" 0]
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    return [list west $layer $y]
  } elseif {[$box xMax] >= [$die xMax]} {
    return [list east $layer $y]
  } elseif {[$box yMin] <= [$die yMin]} {
    return [list south $layer $x]
  } elseif {[$box yMax] >= [$die yMax]} {
    return [list north $layer $x]
  }
  return [list inside $layer $x]
}

# Check every pin's side
set expected_sides {
  bin_* west  bout_* east  gap_out west  gap_in east
  rd_* north  scan_in* north  scan_out* north
  clk south  rst_n south  scan_en south
}
set wrong {}
set positions [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [pin_edge $bterm] side layer position
  dict set positions $name [list $side $layer $position]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern edge} $expected_sides {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$expected eq "" || $side ne $expected} {
    lappend wrong "$name on $side (expected [expr {$expected eq {} ? {no pin} : $expected}])"
  }
}
target "pin sides" [expr {[llength $wrong] == 0}] \
  "[llength $wrong] misplaced[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

# Check that each bout pin is level with its bin pin
set unequal {}
dict for {name place} $positions {
  if {![string match bin_* $name]} continue
  set partner [string map {bin_ bout_} $name]
  if {![dict exists $positions $partner]
      || [lindex [dict get $positions $partner] 2] != [lindex $place 2]
      || [lindex [dict get $positions $partner] 1] ne [lindex $place 1]} {
    lappend unequal $name
  }
}
target "bus pins level" [expr {[llength $unequal] == 0}] "[llength $unequal] bin/bout pairs at different heights or layers"

# Check that each value bank lies under its quarter of rd_rdata
foreach inst $macros {
  if {![regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank] || $bank > 3} continue
  set box [$inst getBBox]
  set outside 0
  for {set bit [expr {128 * $bank}]} {$bit < 128 * ($bank + 1)} {incr bit} {
    set x [lindex [dict get $positions "rd_rdata\[$bit\]"] 2]
    if {$x < [$box xMin] - 2 * $dbu || $x > [$box xMax] + 2 * $dbu} {
      incr outside
    }
  }
  target "rd_rdata quarter $bank above bank $bank" [expr {$outside == 0}] "$outside of 128 pins outside the bank's span"
}

# Check the layers of signal and supply pins
set high {}
set supply {}
foreach bterm [$block getBTerms] {
  set layer [lindex [dict get $positions [$bterm getName]] 1]
  set level [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $supply_layer} {
      lappend supply "[$bterm getName] on $layer"
    }
  } elseif {$level > [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]} {
    lappend high [$bterm getName]
  }
}
target "signal pins at or below $top_layer" [expr {[llength $high] == 0}] "[llength $high] above"
target "supply pins on $supply_layer" [expr {[llength $supply] == 0}] "[llength $supply] elsewhere $supply"

# Trace every chain from its scan input to its scan output
set on_chain [dict create]
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    dict set on_chain [$inst getName] 0
  } elseif {[string match DFF* $name] && ![string match DFFASRHQN* $name]} {
    incr plain
  }
}
target "flops without a scan twin" [expr {$plain == 0}] "$plain plain flops outside the synchronizers"

# Follow a net through buffers and inverters to the next scan input or port
proc next_on_chain {net} {
  for {set hops 0} {$hops < 16} {incr hops} {
    set follow ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set follow [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    if {$follow eq ""} {
      return [list none ""]
    }
    set net $follow
  }
  return [list none ""]
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    target "chain $chain" 0 "scan_in\[$chain\] missing or unconnected"
    continue
  }
  set net [$start getNet]
  set length 0
  set end ""
  while {1} {
    lassign [next_on_chain $net] kind item
    if {$kind eq "flop"} {
      if {![dict exists $on_chain [$item getName]] || [dict get $on_chain [$item getName]]} {
        set end "loop at [$item getName]"
        break
      }
      dict set on_chain [$item getName] 1
      incr length
      set net [[$item findITerm QN] getNet]
      if {$net eq "NULL"} {
        set end "open after [$item getName]"
        break
      }
    } else {
      set end [expr {$kind eq "port" ? $item : "open"}]
      break
    }
  }
  lappend lengths $length
  target "chain $chain" [expr {$end eq "scan_out\[$chain\]" && $length > 0}] "$length flops, ends at $end"
}
set missed [llength [lsearch -all [dict values $on_chain] 0]]
target "every scan flop on a chain" [expr {$missed == 0}] "$missed of [dict size $on_chain] not on any chain"
if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  target "chains balanced" [expr {$longest - $shortest <= 1}] "lengths $lengths"
}

puts "targets: $checked checked, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
