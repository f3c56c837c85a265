# Repeaters on the long wires of the paths whose setup is short, on the extracted wires
#
# Sourced by eco_hold.tcl where ECO_REPEATER_LENGTH (um) is above 0, after the slew repair and before
# the hold buffers. The slice's rst_n pin stands on its south edge and rd_rvalid and rd_ready on its
# north edge, 104 um apart, and the path between them has 150 ps between the ports' budgets. On slice
# run 18 its BUFx12f at y = 9 um drove one wire of 94 um up to the two AND2x4 gates under the north
# pins, and the path missed by 9.2 ps once routed (by 0.1 ps on slice run 17); sizing could not mend
# a wire's delay, which grows with the square of its length. This stage walks the worst setup path
# of every endpoint whose slack is under ECO_REPEATER_SLACK ps and, on each net of the path whose
# driver stands further than ECO_REPEATER_LENGTH um from the path's next pin, puts a repeater
# (ECO_REPEATER_CELL) halfway between them that drives every load of the net. New cells are legalized
# and their nets routed again by eco_hold.tcl.

proc eco_repeater_xy {object} {
  lassign [$object getAvgXY] ok x y
  if {!$ok} { error "ECO repeaters: no location for [[$object getInst] getName]/[[$object getMTerm] getName]" }
  return [list $x $y]
}

proc eco_repeaters {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set length [expr {$::env(ECO_REPEATER_LENGTH) * $dbu}]
  set slack_max [expr {$::env(ECO_REPEATER_SLACK) * 1e-12}]
  set paths [find_timing_paths -path_delay max -slack_max $slack_max -group_path_count 1000 \
    -endpoint_path_count 1]
  puts "ECO repeaters: [llength $paths] endpoints with setup under $::env(ECO_REPEATER_SLACK) ps"
  set done [dict create]
  set added 0
  foreach path $paths {
    set points [get_property $path points]
    for {set i 0} {$i < [llength $points] - 1} {incr i} {
      set pin [get_property [lindex $points $i] pin]
      set next [get_property [lindex $points [expr {$i + 1}]] pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[get_property $pin is_hierarchical] || [get_property $next is_hierarchical]} continue
      set driver [$block findITerm [get_full_name $pin]]
      if {$driver eq "NULL"} continue
      set net [$driver getNet]
      if {$net eq "NULL" || [dict exists $done [$net getName]] || [$net getSigType] eq "CLOCK"} continue
      set load [$block findITerm [get_full_name $next]]
      if {$load ne "NULL"} {
        lassign [eco_repeater_xy $load] x1 y1
      } else {
        set bterm [$block findBTerm [get_full_name $next]]
        if {$bterm eq "NULL"} continue
        set box [$bterm getBBox]
        set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
        set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lassign [eco_repeater_xy $driver] x0 y0
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance <= $length} continue
      dict set done [$net getName] 1
      set load_objects {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend load_objects [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend load_objects [get_ports [$bterm getName]] }
      }
      set x [expr {($x0 + $x1) / 2.0 / $dbu}]
      set y [expr {($y0 + $y1) / 2.0 / $dbu}]
      insert_buffer -buffer_cell $::env(ECO_REPEATER_CELL) -load_pins $load_objects -location [list $x $y] \
        -buffer_name eco_repeater_[incr added] -net_name eco_repeater_net
      puts "ECO repeaters: $::env(ECO_REPEATER_CELL) at ([format %.2f $x], [format %.2f $y]) on [$net getName],\
        [format %.1f [expr {$distance / double($dbu)}]] um from [get_full_name $pin] to [get_full_name $next],\
        [llength $load_objects] loads, path slack [sta::format_time [$path slack] 1] ps"
    }
  }
  puts "ECO repeaters: $added repeaters added"
}

eco_repeaters
