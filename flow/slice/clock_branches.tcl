# Slice clock latency by branch

proc say {text} { puts "Clock branches: $text" }

# Read the corner's views and the database
suppress_message STA 1212
foreach lib $::env(BRANCH_LIBS) { read_liberty $lib }
read_db $::env(BRANCH_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the extracted wires (BRANCH_SPEF), or estimate them from the global routes (BRANCH_GUIDES)
# or from the placement
if {[info exists ::env(BRANCH_SPEF)] && $::env(BRANCH_SPEF) ne ""} {
  # Instance names hold the hierarchy's slashes: read them with the file's own divider
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(BRANCH_SPEF)] 1]
  read_spef $::env(BRANCH_SPEF)
  sta::set_path_divider /
  set wires "extracted"
} elseif {[info exists ::env(BRANCH_GUIDES)] && $::env(BRANCH_GUIDES) ne ""} {
  read_guides $::env(BRANCH_GUIDES)
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "placement"
}
say "$::env(BRANCH_ODB), $::env(BRANCH_CORNER), $wires"

# Read the functional constraints on the built tree
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $::env(BRANCH_CORNER)
set ::env(SIGNOFF_MODE) func
foreach sdc $::env(BRANCH_SDC) { source $sdc }
sta::worst_slack_cmd max

# Arrival of the rising clock at a pin, early or late, in ps from the clk pin
proc arrival {pin_name side} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} { error "no $side clock arrival at $pin_name" }
  return [expr {[$path arrival] * 1e12}]
}

proc slew {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
}

# Walk from a sink back to the clock port: the gate on the way, the buffers, and each driving stage
proc trace {iterm} {
  set stages {}
  set gate ""
  set buffers 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend stages [list $inst $net]
    if {[string match ICG* $master]} {
      if {$gate eq ""} { set gate [$inst getName] }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock path through [$inst getName] ($master)"
    }
  }
  return [list $gate $buffers $stages]
}

# Gather every register and bank clock pin
set sinks {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [trace $iterm] gate buffers stages
  set bank [[[$iterm getInst] getMaster] isBlock]
  if {$bank} {
    set branch banks
  } elseif {$gate eq ""} {
    set branch ungated
  } else {
    set branch $gate
  }
  set early [arrival $name min]
  set late [arrival $name max]
  dict set sinks $name [dict create branch $branch bank $bank buffers $buffers early $early late $late \
    middle [expr {($early + $late) / 2}] slew [slew $name] stages $stages]
}
say "[dict size $sinks] clock pins"

proc stats {values} {
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$total / [llength $values]}]]
}

# Report each branch
set branches {}
dict for {name sink} $sinks { dict lappend branches [dict get $sink branch] $name }
puts [format "%-32s %6s %7s %7s %7s %6s %8s" branch pins min max mean levels "slew max"]
foreach branch [lsort [dict keys $branches]] {
  set names [dict get $branches $branch]
  set lates [lmap name $names { dict get $sinks $name late }]
  set levels [lsort -unique -integer [lmap name $names { dict get $sinks $name buffers }]]
  set slews [lmap name $names { dict get $sinks $name slew }]
  lassign [stats $lates] low high mean
  puts [format "%-32s %6d %7.1f %7.1f %7.1f %6s %8.1f" $branch [llength $names] $low $high $mean \
    [join [list [lindex $levels 0] [lindex $levels end]] -] [tcl::mathfunc::max {*}$slews]]
}

# Each gate's place, fanout and arrivals
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set out [[$inst findITerm GCLK] getNet]
  say [format "gate %s %s at (%.1f, %.1f) um: CLK %.1f, GCLK %.1f ps, %d loads" $name \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [arrival $name/CLK max] [arrival $name/GCLK max] [expr {[llength [$out getITerms]] - 1}]]
}

# The latest sink's path in each branch, stage by stage
foreach branch [lsort [dict keys $branches]] {
  set latest ""
  foreach name [dict get $branches $branch] {
    if {$latest eq "" || [dict get $sinks $name late] > [dict get $sinks $latest late]} { set latest $name }
  }
  say [format "latest in %s: %s at %.1f ps" $branch $latest [dict get $sinks $latest late]]
  set previous 0.0
  foreach stage [lreverse [dict get $sinks $latest stages]] {
    lassign $stage inst net
    set output [[$net getFirstOutput] getMTerm]
    set at [arrival "[$inst getName]/[$output getName]" max]
    lassign [$inst getLocation] x y
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / 1000.0}]
    say [format "  %-44s %-20s (%5.1f, %5.1f) %3d loads %6.1f um box, out %6.1f ps (+%5.1f)" [$inst getName] \
      [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {[llength [$net getITerms]] - 1}] \
      $span $at [expr {$at - $previous}]]
    set previous $at
  }
}

# Port registers as sign-off finds them: endpoints of paths from the data inputs, and startpoints
# of paths to the outputs
set inputs {}
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  if {![sta::is_clock_src $pin]} { lappend inputs $pin }
}
set at_ports {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -from $inputs] {
  if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
    dict set at_ports [get_full_name [[$end target_clk_path] pin]] 1
  }
}
set outputs {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
  if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} { lappend outputs [$end pin] }
}
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
  dict set at_ports [get_full_name $pin] 1
}

# Spread of the port registers about the registers' mean, banks apart
# As in sign-off, a register's arrival here is the midpoint of its early and late arrivals.
set flops [lmap name [dict keys $sinks] { if {[dict get $sinks $name bank]} continue; set name }]
lassign [stats [lmap name $flops { dict get $sinks $name middle }]] low high mean
say [format "registers (midpoint): %d pins, %.1f to %.1f ps, mean %.1f ps" [llength $flops] $low $high $mean]
set port_flops {}
set port_banks {}
foreach name [dict keys $at_ports] {
  if {![dict exists $sinks $name]} continue
  if {[dict get $sinks $name bank]} { lappend port_banks $name } else { lappend port_flops $name }
}
foreach {kind names} [list "port registers" $port_flops "port banks" $port_banks] {
  if {![llength $names]} continue
  set middles [lmap name $names { dict get $sinks $name middle }]
  set lates [lmap name $names { dict get $sinks $name late }]
  lassign [stats $middles] port_low port_high port_mean
  lassign [stats $lates] late_low late_high late_mean
  set worst 0.0
  set worst_name ""
  foreach name $names {
    set off [expr {abs([dict get $sinks $name middle] - $mean)}]
    if {$off > $worst} { set worst $off; set worst_name $name }
  }
  say [format "%s: %d pins, midpoint %.1f to %.1f ps (spread %.1f, mean %.1f), late %.1f to %.1f ps (mean %.1f)" \
    $kind [llength $names] $port_low $port_high [expr {$port_high - $port_low}] $port_mean $late_low $late_high $late_mean]
  say [format "%s: farthest from the registers' mean %.1f ps at %s" $kind $worst $worst_name]
}

# Port registers by branch
set by_branch {}
foreach name $port_flops { dict lappend by_branch [dict get $sinks $name branch] [dict get $sinks $name middle] }
dict for {branch middles} $by_branch {
  lassign [stats $middles] low high average
  say [format "port registers in %s: %d, midpoint %.1f to %.1f ps, mean %.1f" $branch [llength $middles] $low $high $average]
}

# Whole-slice insertion and clock-pin slew
set lates [lmap name [dict keys $sinks] { dict get $sinks $name late }]
lassign [stats $lates] low high mean
set slews [lmap name $flops { dict get $sinks $name slew }]
say [format "insertion (late, every pin): min %.1f, max %.1f, mean %.1f ps; register clock slew max %.1f ps, %d over 60" \
  $low $high $mean [tcl::mathfunc::max {*}$slews] [llength [lmap value $slews { if {$value <= 60} continue; set value }]]]
if {[info exists ::env(BRANCH_TSV)]} {
  set stream [open $::env(BRANCH_TSV) w]
  dict for {name sink} $sinks {
    puts $stream [join [list $name [dict get $sink branch] [dict get $sink buffers] [format %.2f [dict get $sink early]] \
      [format %.2f [dict get $sink late]] [format %.2f [dict get $sink slew]] [dict exists $at_ports $name]] \t]
  }
  close $stream
}
