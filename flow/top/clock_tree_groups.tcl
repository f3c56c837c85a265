# Top clock tree: a node's far loads regrouped under a buffer of their own
#
# The tree builder hangs up to 19 leaf and register file clock buffers on each second-level node of
# the ungated register tree, spread over some 50 x 60 um. On top run 33, routed and extracted at SS,
# the loads of clkbuf_2_0_0_clock_top_root_net_regs (a BUFx16f at (32.6, 52.6) um) received the
# clock from 13.2 to 51.7 ps after its output, those in the south-west corner last, and the loads of
# clkbuf_2_2_0 (the register files g_part[2] and g_part[3] and the far register u_release.bus_valid,
# 40 to 100 um to the south-east) 36.9 to 44.4 ps after it. Those wires made the top's latest
# sinks: flat at SS the five sinks behind clkbuf_2_2_0's far loads came at 598.7 to 609.3 ps, over
# the insertion limit of 600 ps, and at FF, where a long wire takes as long as at SS while the
# buffers speed up, the register tree's south-west leaves came 25 ps after the top's mean and set
# the skew over both levels (134.7 ps). The placement estimate of this stage orders those loads
# alike: 30 and 24 ps of spread at the two nodes at the slow corner.
#
# In passes, for each buffer of the top's trees that drives other clock buffers, the latest first
# (its own new buffers included from the second pass on), this step
# takes the loads whose input receives the clock more than TOP_TREE_GROUP_SPREAD ps after the
# node's earliest load (slow corner, placement estimate) and hangs them on a new buffer of the
# node's own cell, fed from the node's input net and placed at the late load nearest their
# centroid: the long wire then carries one input pin, and the far loads get short wires from a
# driver beside them. The node's own driver takes TOP_TREE_BUFFER for the longer net it then drives.
# A change is kept only where it brings the top's latest sink nearer the top's mean at one corner
# (slow or fast) by at least half a picosecond and takes it farther at neither, or brings it nearer
# at the fast corner and leaves it at the slow one within the slices' own spread after their mean
# less TOP_TREE_GROUP_SLOW_ROOM ps (the slices' tap pads aim their mean a few picoseconds before the
# top's, so such a sink comes no later than the slices' latest registers); and where the worst
# slew at the loads of the nets concerned rises by at most TOP_TREE_GROUP_SLEW_ROOM ps over the
# greater of its value before and TOP_TREE_SLEW; otherwise it is taken back. The estimate gives the
# register tree's nodes 100 to 166 ps at the slow corner at their far loads before this step (top
# run 33's tree), where routed wires on M5 give them far less.
# The trunk, the root and the slices' taps (clock_trunk.tcl) are left out, as in clock_tree_slew.tcl.

# The top's sink pins: its registers' clock pins and the register files' clock pins
proc clock_group_sinks {} {
  set pins [clock_top_registers]
  foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
  }
  return $pins
}

# The latest sink's arrival less the mean of all, the latest and the mean, at one corner
proc clock_group_excess {pins corner} {
  sta::worst_slack_cmd max
  set times [lmap pin $pins {clock_arrival $pin $corner}]
  set latest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set ::clock_group_latest_pin($corner) [get_full_name [lindex $pins [lsearch -exact -real $times $latest]]]
  return [list [expr {$latest - $mean}] $latest $mean]
}

# The worst slew at the slow corner over the loads of the given nets
proc clock_group_slew {nets file} {
  set worst 0.0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [eco_clock_pin_slew $pin slow $file])}]
    }
  }
  return $worst
}

# Each buffer load of a node's output net with its clock arrival at the slow corner
proc clock_group_loads {node} {
  sta::worst_slack_cmd max
  set loads {}
  foreach iterm [[[$node findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {![string match BUF* [[$load getMaster] getName]]} continue
    lappend loads [list $iterm [clock_arrival [get_pins "[$load getName]/A"] slow]]
  }
  return $loads
}

proc clock_tree_groups {spread bigger slew_limit slew_room slow_room passes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slew_file $::env(REPORTS_DIR)/4_clock_tree_groups_slew.txt
  set sinks [clock_group_sinks]
  # A slice's latest register comes this long after the slice's mean at the slow corner
  lassign [dict get [clock_slice_latency $::env(TOP_SLICE_LATENCY_SLOW)] registers] count least mean greatest
  set slow_cap [expr {$greatest - $mean - $slow_room}]
  puts [format "Clock groups: the slices' latest registers come %.1f ps after their mean at the slow corner;\
    the top's latest may stand %.1f ps after its own where the fast corner gains" [expr {$greatest - $mean}] $slow_cap]
  estimate_parasitics -placement
  lassign [clock_group_excess $sinks slow] excess_slow latest_slow
  lassign [clock_group_excess $sinks fast] excess_fast latest_fast
  puts [format "Clock groups: %d sinks; the latest %.1f ps after the mean (at %.1f ps) at the slow corner,\
    %.1f ps (at %.1f ps) at the fast one" [llength $sinks] $excess_slow $latest_slow $excess_fast $latest_fast]

  # Passes over the nodes until one keeps no change, at most TOP_TREE_GROUP_PASSES
  set kept 0
  set index 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set kept_before $kept
    # The nodes: buffers of the top's trees whose output net drives clock buffers, the latest load first
    set nodes {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match clkbuf_* $name] && ![string match delaybuf_* $name] && ![string match clock_group_* $name]} continue
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      set loads [clock_group_loads $inst]
      if {[llength $loads] < 2} continue
      lappend nodes [list $inst [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]]
    }
    set nodes [lmap entry [lsort -real -decreasing -index 1 $nodes] {lindex $entry 0}]

    foreach node $nodes {
      set net [[$node findITerm Y] getNet]
      set input [[$node findITerm A] getNet]
      if {$input eq "NULL"} continue
      set loads [clock_group_loads $node]
      set earliest [tcl::mathfunc::min {*}[lmap load $loads {lindex $load 1}]]
      set late {}
      foreach load $loads {
        if {[lindex $load 1] - $earliest > $spread} { lappend late [lindex $load 0] }
      }
      if {![llength $late] || [llength $late] == [llength $loads]} continue
      set slew_before [clock_group_slew [list $input $net] $slew_file]

      # The new buffer stands at the late load nearest the late loads' centroid
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $late {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set centre_x [expr {$sum_x / [llength $late]}]
      set centre_y [expr {$sum_y / [llength $late]}]
      set nearest ""
      foreach iterm $late {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list [$iterm getInst] $distance $x $y] }
      }
      lassign $nearest near_inst distance near_x near_y
      set master [$node getMaster]
      set name clock_group_$index
      incr index
      set group_net [clock_buffer $name [$master getName] [expr {$near_x - [$master getWidth]}] $near_y $input]
      foreach iterm $late {
        $iterm disconnect
        $iterm connect $group_net
      }
      # The node's driver takes the larger cell for the longer net
      set driver ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      set driver_master ""
      if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [[$driver getMaster] getName] ne $bigger} {
        set driver_master [[$driver getMaster] getName]
        replace_cell [get_cells [$driver getName]] $bigger
      }
      estimate_parasitics -placement
      lassign [clock_group_excess $sinks slow] trial_slow trial_latest_slow
      lassign [clock_group_excess $sinks fast] trial_fast trial_latest_fast
      set slew_after [clock_group_slew [list $input $net $group_net] $slew_file]
      set summary [format "%s: %d of %d loads (%.1f to %.1f ps at their inputs) on %s at (%.1f, %.1f) um%s;\
        latest after the mean %.1f -> %.1f ps slow, %.1f -> %.1f ps fast (latest %.1f -> %.1f, %.1f -> %.1f ps);\
        worst slew %.1f -> %.1f ps" \
        [$node getName] [llength $late] [llength $loads] $earliest \
        [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]] $name \
        [expr {($near_x - [$master getWidth]) / double($dbu)}] [expr {$near_y / double($dbu)}] \
        [expr {$driver_master ne "" ? ", [$driver getName] $driver_master -> $bigger" : ""}] \
        $excess_slow $trial_slow $excess_fast $trial_fast $latest_slow $trial_latest_slow $latest_fast $trial_latest_fast \
        $slew_before $slew_after]
      set better [expr {($trial_slow < $excess_slow - 0.5 && $trial_fast <= $excess_fast) ||
                        ($trial_fast < $excess_fast - 0.5 && $trial_slow <= max($excess_slow, $slow_cap))}]
      if {$better && $slew_after <= max($slew_before, $slew_limit) + $slew_room} {
        incr kept
        set excess_slow $trial_slow
        set excess_fast $trial_fast
        set latest_slow $trial_latest_slow
        set latest_fast $trial_latest_fast
        puts "Clock groups: kept, $summary"
      } else {
        foreach iterm $late {
          $iterm disconnect
          $iterm connect $net
        }
        if {$driver_master ne ""} { replace_cell [get_cells [$driver getName]] $driver_master }
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy $group_net
        estimate_parasitics -placement
        puts "Clock groups: taken back, $summary"
      }
    }
    puts "Clock groups: pass $pass kept [expr {$kept - $kept_before}] changes"
    if {$kept == $kept_before} break
  }
  global_connect
  lassign [clock_group_excess $sinks slow] excess_slow latest_slow
  lassign [clock_group_excess $sinks fast] excess_fast latest_fast
  puts [format "Clock groups: %d nodes regrouped; the latest sink %.1f ps after the mean at the slow corner\
    (at %.1f ps, %s), %.1f ps at the fast one (at %.1f ps, %s)" $kept $excess_slow $latest_slow \
    $::clock_group_latest_pin(slow) $excess_fast $latest_fast $::clock_group_latest_pin(fast)]
}

clock_tree_groups $::env(TOP_TREE_GROUP_SPREAD) $::env(TOP_TREE_BUFFER) $::env(TOP_TREE_SLEW) $::env(TOP_TREE_GROUP_SLEW_ROOM) \
  $::env(TOP_TREE_GROUP_SLOW_ROOM) $::env(TOP_TREE_GROUP_PASSES)
