# Top clock tree: size up the tree's nodes whose loads see a slow edge, before any repair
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

clock_tree_slew_repair
