# Slice slew repair on the global routes, with a margin for the routed wires
#
# Sourced by global_route_post.tcl, which makes slice_grt_repair_design the repair that
# grt_repair (flow/common/global_route_repair.tcl) runs on the global routes' parasitics.
#
# Why a margin: slice run 23's routed database, extracted as sign-off extracts it, had 245 pins over
# the 320 ps slew limit at SS before any ECO (258 at sign-off). On the global routes, the same pins
# read a median of 255 ps: the routed wires carry about a fifth more capacitance and a tenth more
# resistance than the global routes' estimate, and some nets took other layers once routed
# (bout_data[155]: twice the capacitance, three times the resistance). Of the 232 pins whose net
# the repair had not changed, 122 read over 256 ps on the global routes, 196 over 208 ps and 217
# over 192 ps. repair_design without a margin saw 31 of them.
#
# What it does, with SLICE_GRT_SLEW_MARGIN percent off the SDC's limit:
# 1. repair_design with -slew_margin and -cap_margin (SLICE_GRT_CAP_MARGIN);
# 2. every net that still has a pin over the target is mended at its driver, since repair_design
#    leaves some nets unchanged: on slice run 23 it counted the 38-load net of the XNOR
#    u_prefix/_2047_ (545 ps) as repaired and changed nothing.
#    - a net whose farthest load stands over SLICE_GRT_REPEATER_LENGTH um from its driver gets a
#      repeater (SLICE_GRT_REPEATER_CELL) halfway between the driver and its loads' centroid, which
#      drives every load: the bout_data feedthrough runs 143 um from its port buffers at the west
#      edge to its pins on the east edge, on BUFx2 drivers;
#    - a buffer or inverter is sized up within its family;
#    - any other driver gets a buffer (SLICE_GRT_BUFFER_CELL) beside it that takes all the loads;
#    - a clock net or a net driven by a port is listed and left.
#    Setup is left to the repair_timing that follows in grt_repair. This is placement: detailed
#    placement legalizes the new cells and the global routes are built again before detailed
#    routing, so no wire is rerouted round a finished layout (the detours of slice run 21's ECO).

set ::eco_slew_procs_only 1
source [file dirname [info script]]/../common/eco_slew.tcl
unset ::eco_slew_procs_only

proc slice_grt_xy {object} {
  lassign [$object getAvgXY] ok x y
  if {!$ok} { error "Slice slew: no location for a pin of [[$object getInst] getName]" }
  return [list $x $y]
}

proc slice_grt_slew_mend {round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sdc_limit [eco_slew_limit $::env(SLICE_FUNC_SDC)]
  set target [expr {$sdc_limit * (1.0 - $::env(SLICE_GRT_SLEW_MARGIN) / 100.0)}]
  set length [expr {$::env(SLICE_GRT_REPEATER_LENGTH) * $dbu}]
  set names [eco_slew_violators $target $sdc_limit $::env(REPORTS_DIR)/5_1_slice_slew_round$round.rpt]
  puts "Slice slew round $round: [llength $names] pins over [format %.1f $target] ps (the limit\
    $sdc_limit ps less $::env(SLICE_GRT_SLEW_MARGIN)%)"

  set nets [dict create]
  foreach name $names {
    set iterm [eco_slew_find_iterm $block $name]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "Slice slew: $name is neither a cell pin nor a port" }
      set net [$bterm getNet]
    }
    if {$net eq "NULL"} { error "Slice slew: $name has no net" }
    dict lappend nets [$net getName] $name
  }

  set repeaters 0
  set sized 0
  set buffered 0
  set left {}
  dict for {net_name pins} $nets {
    set net [$block findNet $net_name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [slice_grt_xy $iterm] x y
        lappend loads [list [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set box [$bterm getBBox]
        lappend loads [list [get_ports [$bterm getName]] \
          [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend left "$net_name (clock net)"
      continue
    }
    if {$driver eq "" || [llength $loads] == 0} {
      lappend left "$net_name (driven by a port, or no loads)"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lassign [slice_grt_xy $driver] x0 y0
    set far 0
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      lassign $load object x y
      set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    set load_objects {}
    foreach load $loads { lappend load_objects [lindex $load 0] }

    if {$far > $length} {
      set x [expr {($x0 + $cx) / 2.0 / $dbu}]
      set y [expr {($y0 + $cy) / 2.0 / $dbu}]
      insert_buffer -buffer_cell $::env(SLICE_GRT_REPEATER_CELL) -load_pins $load_objects \
        -location [list $x $y] -buffer_name slice_grt_repeater_${round}_[incr repeaters] \
        -net_name slice_grt_repeater_net
      puts "Slice slew: repeater at ([format %.2f $x], [format %.2f $y]) on $net_name after\
        [$inst getName] ($master), farthest load [format %.1f [expr {$far / double($dbu)}]] um,\
        [llength $loads] loads"
      continue
    }
    if {[llength [eco_slew_drive $master]]} {
      set bigger [eco_slew_size_up $master]
      if {$bigger eq ""} { set bigger [eco_slew_size_up $master 1] }
      if {$bigger eq ""} {
        lappend left "$net_name (driver [$inst getName] $master, the largest of its family)"
        continue
      }
      replace_cell [get_cells [$inst getName]] $bigger
      incr sized
      puts "Slice slew: [$inst getName] $master -> $bigger on $net_name ([llength $pins] pins over,\
        [llength $loads] loads)"
      continue
    }
    set x [expr {$x0 / double($dbu)}]
    set y [expr {$y0 / double($dbu)}]
    insert_buffer -buffer_cell $::env(SLICE_GRT_BUFFER_CELL) -load_pins $load_objects \
      -location [list $x $y] -buffer_name slice_grt_buffer_${round}_[incr buffered] \
      -net_name slice_grt_buffer_net
    puts "Slice slew: $::env(SLICE_GRT_BUFFER_CELL) beside [$inst getName] ($master) on $net_name,\
      [llength $loads] loads"
  }
  puts "Slice slew round $round: [dict size $nets] nets over the target; $repeaters repeaters,\
    $sized drivers sized up, $buffered buffers added, [llength $left] nets left"
  foreach item $left { puts "Slice slew: left $item" }
  return [expr {$repeaters + $sized + $buffered}]
}

proc slice_grt_repair_design {} {
  log_cmd repair_design -verbose -slew_margin $::env(SLICE_GRT_SLEW_MARGIN) \
    -cap_margin $::env(SLICE_GRT_CAP_MARGIN)
  # Two rounds: a net mended in the first is estimated from placement in the second
  for {set round 1} {$round <= 2} {incr round} {
    if {[slice_grt_slew_mend $round] == 0} break
  }
  set sdc_limit [eco_slew_limit $::env(SLICE_FUNC_SDC)]
  set target [expr {$sdc_limit * (1.0 - $::env(SLICE_GRT_SLEW_MARGIN) / 100.0)}]
  set names [eco_slew_violators $target $sdc_limit $::env(REPORTS_DIR)/5_1_slice_slew_after.rpt]
  puts "Slice slew: [llength $names] pins left over [format %.1f $target] ps before timing repair"
}
