# Macro clock pins on the register tree
#
# The tree builder puts memories on a macro tree of their own, balanced apart from the registers, which
# clocks them well before or after the flops that feed and read them. The clock pins are therefore
# taken off the clock net before the tree is built and joined afterwards to the leaf net of the nearest
# clock buffer that drives registers of the same clock, so that a memory is clocked with its neighbours.
# Hook scripts run inside a procedure: the pins are kept in a global.

proc macro_clock_detach {pin_name} {
  set ::macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "Macro clocks: [llength $::macro_clock_pins] clock pins detached before the tree"
}

# The leaf buffers of the tree under a root net: buffers whose output drives register clock pins
proc macro_clock_leaves {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set frontier [list [$block findNet $root_name]]
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        incr registers
      }
    }
    if {$registers} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} { lappend leaves [list $net [$driver getInst]] }
    }
  }
  return $leaves
}

# The latest arrival of a rising clock at a pin, in the session's time unit
proc macro_clock_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set latest 0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return [sta::time_sta_ui $latest]
}

# The nets from the root down to the input of a buffer, root first
proc macro_clock_chain {buffer} {
  set chain {}
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL"} {
    set chain [linsert $chain 0 $net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# The macro pin's arrival with its buffer fed from a net
proc macro_clock_try {clock_buffer feed pin_name} {
  [$clock_buffer findITerm A] connect $feed
  estimate_parasitics -placement
  set arrival [macro_clock_arrival $pin_name]
  [$clock_buffer findITerm A] disconnect
  return $arrival
}

# Give each macro a clock buffer of its own beside its clock pin, on the tree path of the nearest
# leaf buffer. The buffer is fed from the net on that path at which the macro's clock arrives nearest
# the registers' mean latency at the slow corner. A leaf net itself is too loaded, and too late, to
# take a macro pin tens of microns away.
proc macro_clock_attach {corner {master BUFx12f_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  set target [mean_clock_arrival clk $corner]
  puts "Macro clocks: registers' mean latency [format %.1f $target] at the $corner corner"
  foreach entry $::macro_clock_pins {
    lassign $entry iterm root
    set leaves [macro_clock_leaves $root]
    if {![llength $leaves]} { error "Macro clocks: no leaf buffer drives registers under $root" }
    set pin_box [$iterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best {}
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net buffer
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $px) + abs($by - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    lassign $best net leaf_buffer
    set macro [$iterm getInst]
    set name [string map {/ _ . _ [ _ ] _ \\ {}} [$macro getName]]
    set clock_buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$name]
    set clock_net [odb::dbNet_create $block clknet_macro_$name]
    $clock_net setSigType CLOCK
    [$clock_buffer findITerm Y] connect $clock_net
    $iterm connect $clock_net

    # Place the buffer in the rows below the macro, under its clock pin
    set macro_box [$macro getBBox]
    $clock_buffer setLocation [expr {$px - [$buffer_master getWidth] / 2}] [expr {[$macro_box yMin] - [$buffer_master getHeight]}]
    $clock_buffer setPlacementStatus PLACED

    # Search the leaf's path, root first, for the net nearest the target
    # The arrival grows along the path, so a bisection finds the first net at or past the target.
    set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
    set chain [macro_clock_chain $leaf_buffer]
    set low 0
    set high [expr {[llength $chain] - 1}]
    set arrivals {}
    while {$low < $high} {
      set middle [expr {($low + $high) / 2}]
      set arrival [macro_clock_try $clock_buffer [lindex $chain $middle] $pin_name]
      dict set arrivals $middle $arrival
      if {$arrival < $target} { set low [expr {$middle + 1}] } else { set high $middle }
    }
    set chosen $low
    if {![dict exists $arrivals $low]} { dict set arrivals $low [macro_clock_try $clock_buffer [lindex $chain $low] $pin_name] }
    if {$low > 0} {
      set before [expr {$low - 1}]
      if {![dict exists $arrivals $before]} { dict set arrivals $before [macro_clock_try $clock_buffer [lindex $chain $before] $pin_name] }
      if {abs([dict get $arrivals $before] - $target) < abs([dict get $arrivals $low] - $target)} { set chosen $before }
    }
    set feed [lindex $chain $chosen]
    set arrival [dict get $arrivals $chosen]
    [$clock_buffer findITerm A] connect $feed
    puts "Macro clocks: [$macro getName] on [$clock_buffer getName] from [$feed getName],\
      arrival [format %.1f $arrival] against [format %.1f $target]"
  }
  global_connect
  estimate_parasitics -placement
}
