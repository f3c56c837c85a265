# Top clock tree: a buffer of its own for a far register on an inner node, and the tree's nodes
# whose loads see a slow edge sized up, before any repair
#
# The tree builder holds its nets to the library's slew limit (320 ps), not to the clock's. On top
# run 29's tree, each of the four second-level nodes of the ungated register tree
# (clkbuf_2_*_0_clock_top_root_net_regs, BUFx8) drove 16 or 17 leaf and register file clock buffers
# over about 50 x 60 um, with 115 to 170 ps of slew at their loads at the slow corner on this stage's
# own estimate. Routed, the node of u_reader's leaves gave 107 ps at SS and took 55 ps, and its leaf
# buffer another 78 ps: those registers were the top's latest sinks (606.6 ps, flat at SS), and the
# register files under the same nodes came at 608.7 ps, over the insertion limit of 600 ps. The
# first levels of the gated trees of u_release, u_staging and u_scoreboard's capture clock stood at
# 60 to 80 ps.
#
# Each node whose loads see more than TOP_TREE_SLEW ps at TOP_TREE_SLEW_SCENE on the placement
# estimate takes TOP_TREE_BUFFER. The trunk, the root and the slices' taps are the project's own
# (clock_trunk.tcl) and are left out. A node is not split here: on a trial of this stage on top run
# 29's tree, halves fed from the node's input net lengthened that net, and the slew at the new
# halves' loads did not fall (the first-level nodes of the gated trees read 78 to 102 ps before and
# after), so the nets above them grew slow in turn.

set ::eco_clock_slew_procs_only 1
source [file join [file dirname [info script]] .. common eco_clock_slew.tcl]
unset ::eco_clock_slew_procs_only

# The worst slew at the loads of each tree node's output net, for the nodes over the limit
proc clock_tree_slow_nodes {limit scene file} {
  set slow {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match delaybuf_* $name]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set worst 0.0
    set loads 0
    foreach iterm [[$out getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [eco_clock_pin_slew $pin $scene $file])}]
    }
    if {$worst > $limit} { lappend slow [list $inst $worst $loads] }
  }
  return $slow
}

# Give each register that hangs straight on a node driving other tree buffers, farther than reach um
# from it, a buffer of its own beside the register
# On top run 31's tree the builder hung u_release.bus_valid straight on a second-level node of the
# register tree (clkbuf_2_0_0_clock_top_root_net_regs), 108 um from that node's buffer and 60 um
# east of its other 20 loads, all leaf and register file clock buffers. Routed, its clock pin saw
# 137.7 ps of slew at TT against 60. The ECO's halving of that net left it on the unsplit half, and
# a buffer of its own added there in the ECO stopped the ECO's routing (DRT-1231 beside it). Here the
# buffer goes in before any wire is routed; it stands a buffer level below the node, as the node's
# leaf buffers do, so the register keeps its place in the tree's timing.
proc clock_tree_far_sinks {reach master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match delaybuf_* $name]} continue
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        incr buffers
      } elseif {![string match clkload* [$load getName]] && ![[$load getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
    if {!$buffers} continue
    lassign [$inst getLocation] node_x node_y
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {(abs($x - $node_x) + abs($y - $node_y)) / double($dbu)}]
      if {$distance <= $reach} continue
      $iterm disconnect
      set buffer_net [clock_buffer clock_sink_$count $master_name [expr {$x - $width}] $y $net]
      $iterm connect $buffer_net
      puts [format "Clock tree sinks: %s/%s, %.1f um from %s (%d buffers), on clock_sink_%d" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance $name $buffers $count]
      incr count
    }
  }
  if {$count} { global_connect }
  puts "Clock tree sinks: $count registers farther than $reach um from their node given a buffer of their own"
}

proc clock_tree_slew_repair {} {
  set limit $::env(TOP_TREE_SLEW)
  set scene $::env(TOP_TREE_SLEW_SCENE)
  set bigger $::env(TOP_TREE_BUFFER)
  set file $::env(REPORTS_DIR)/4_clock_tree_slew_pin.txt
  estimate_parasitics -placement
  set slow [clock_tree_slow_nodes $limit $scene $file]
  puts "Clock tree slew: [llength $slow] nodes over $limit ps at $scene"
  set sized 0
  foreach entry $slow {
    lassign $entry inst worst loads
    set master [[$inst getMaster] getName]
    if {$master eq $bigger} {
      puts [format "Clock tree slew: left %s, already %s, %d loads at %.1f ps" [$inst getName] $master $loads $worst]
      continue
    }
    replace_cell [get_cells [$inst getName]] $bigger
    incr sized
    puts [format "Clock tree slew: %s %s -> %s (%d loads, %.1f ps)" [$inst getName] $master $bigger $loads $worst]
  }
  estimate_parasitics -placement
  foreach entry [clock_tree_slow_nodes $limit $scene $file] {
    lassign $entry inst worst loads
    puts [format "Clock tree slew: %s (%s, %d loads) still at %.1f ps" [$inst getName] [[$inst getMaster] getName] $loads $worst]
  }
  puts "Clock tree slew: $sized nodes sized to $bigger"
}

clock_tree_far_sinks $::env(TOP_TREE_SINK_REACH) $::env(TOP_TREE_SINK_BUFFER)
clock_tree_slew_repair
