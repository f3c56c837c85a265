# Slice clock trunk

# Free rectangles of the core, {name x0 y0 x1 y1}: the west column, the south strip under the bank
# row, the channels between banks that do not abut, and the strip east of the last bank
proc clock_free_areas {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set banks [lsort -integer -index 0 $banks]
  set ::clock_row_west [lindex $banks 0 0]
  set ::clock_row_south [tcl::mathfunc::min {*}[lmap bank $banks { lindex $bank 1 }]]
  set areas [list \
    [list west [$core xMin] [$core yMin] $::clock_row_west [$core yMax]] \
    [list south $::clock_row_west [$core yMin] [$core xMax] $::clock_row_south]]
  set east [lindex $banks 0 2]
  set number 0
  foreach bank [lrange $banks 1 end] {
    if {[lindex $bank 0] > $east} {
      lappend areas [list channel[incr number] $east $::clock_row_south [lindex $bank 0] [$core yMax]]
    }
    set east [expr {max($east, [lindex $bank 2])}]
  }
  if {$east < [$core xMax]} {
    lappend areas [list east $east $::clock_row_south [$core xMax] [$core yMax]]
  }
  return $areas
}

# Cut each area along its long side into tiles no longer than length
proc clock_tiles {areas length} {
  set tiles {}
  foreach area $areas {
    lassign $area name x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
      set count [expr {max(1, int(ceil(double($x1 - $x0) / $length)))}]
      for {set index 0} {$index < $count} {incr index} {
        lappend tiles [list $name$index [expr {$x0 + ($x1 - $x0) * $index / $count}] $y0 \
          [expr {$x0 + ($x1 - $x0) * ($index + 1) / $count}] $y1]
      }
    } else {
      set count [expr {max(1, int(ceil(double($y1 - $y0) / $length)))}]
      for {set index 0} {$index < $count} {incr index} {
        lappend tiles [list $name$index $x0 [expr {$y0 + ($y1 - $y0) * $index / $count}] \
          $x1 [expr {$y0 + ($y1 - $y0) * ($index + 1) / $count}]]
      }
    }
  }
  return $tiles
}

# The area that holds a point, or else the nearest one
proc clock_area_of {areas x y} {
  set best ""
  set best_distance 0
  foreach area $areas {
    lassign $area name x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$best eq "" || $dx + $dy < $best_distance} {
      set best $area
      set best_distance [expr {$dx + $dy}]
    }
  }
  return $best
}

proc clock_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put a buffer between a net and some of its loads, placed at x y
proc clock_insert {net iterms name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set load_net [odb::dbNet_create $block clknet_$name]
  $load_net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  return $buffer
}

# Group a net's loads by area, and give each group a buffer of its own at the group's centroid,
# kept inside the area. Clock gates stay on the net. Returns the new buffers.
proc clock_split {net areas master prefix} {
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    set area [clock_area_of $areas {*}[clock_center [$iterm getInst]]]
    dict lappend groups [lindex $area 0] $iterm
  }
  set buffers {}
  foreach area $areas {
    lassign $area name x0 y0 x1 y1
    if {![dict exists $groups $name]} continue
    set iterms [dict get $groups $name]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [clock_center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set margin [$master getHeight]
    set x [expr {min(max($sum_x / [llength $iterms], $x0 + $margin), $x1 - $margin)}]
    set y [expr {min(max($sum_y / [llength $iterms], $y0 + $margin), $y1 - $margin)}]
    lappend buffers [clock_insert $net $iterms ${prefix}_$name $master $x $y]
  }
  return $buffers
}

# Move a buffer to the point of its loads' bounding box nearest to its own driver, so that its net
# runs on from where the trunk arrives instead of doubling back from the loads' centroid
proc clock_toward_driver {buffer x0 y0 x1 y1} {
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  lassign [clock_center [$driver getInst]] from_x from_y
  set loads [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  set centers [lmap iterm $loads { clock_center [$iterm getInst] }]
  set low_x [tcl::mathfunc::min {*}[lmap center $centers { lindex $center 0 }]]
  set high_x [tcl::mathfunc::max {*}[lmap center $centers { lindex $center 0 }]]
  set low_y [tcl::mathfunc::min {*}[lmap center $centers { lindex $center 1 }]]
  set high_y [tcl::mathfunc::max {*}[lmap center $centers { lindex $center 1 }]]
  set master [$buffer getMaster]
  set x [expr {min(max(min(max($from_x, $low_x), $high_x), $x0 + [$master getHeight]), $x1 - [$master getHeight])}]
  set y [expr {min(max(min(max($from_y, $low_y), $high_y), $y0 + [$master getHeight]), $y1 - 2 * [$master getHeight])}]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}

# Give a net's loads a branch buffer in each half of the core, at the end of its loads' spread
# nearest the driver. The east branch is kept in the strip under the banks.
proc clock_halves {net name west_half east_half master} {
  foreach branch [clock_split $net [list $west_half $east_half] $master branch_$name] {
    lassign [clock_center $branch] x y
    if {$x < $::clock_row_west} {
      clock_toward_driver $branch {*}[lrange $west_half 1 end]
    } else {
      clock_toward_driver $branch $::clock_row_west [lindex $east_half 2] [lindex $east_half 3] $::clock_row_south
    }
  }
}

# Take out each tile's buffer where it drives only the root buffer that the tree builder put beside
# it, and hand its place in the list to that root
proc clock_drop_tile_buffers {taps} {
  set kept {}
  set dropped 0
  foreach tap $taps {
    set out [[$tap findITerm Y] getNet]
    set loads [lmap iterm [$out getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set root [[lindex $loads 0] getInst]
    if {![string match clkbuf_tile_* [$tap getName]] || [llength $loads] != 1 || ![string match BUF* [[$root getMaster] getName]]} {
      lappend kept $tap
      continue
    }
    set feed [[$tap findITerm A] getNet]
    [$root findITerm A] disconnect
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $out
    [$root findITerm A] connect $feed
    lappend kept $root
    incr dropped
  }
  puts "Clock trunk: $dropped tile buffers taken out ahead of their roots"
  return $kept
}

# The register and bank clock pins below a buffer, through buffers
proc clock_sinks {buffer} {
  set pins {}
  set frontier [list [[$buffer findITerm Y] getNet]]
  if {[lindex $frontier 0] eq "NULL"} { error "Clock trunk: [$buffer getName] drives no net" }
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        # The tree builder's dummy loads drive no net
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend frontier $out }
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# The mean late arrival of the rising clock over pins
proc clock_mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin_name $pins {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} { error "Clock trunk: no clock arrival at $pin_name" }
    set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Return the place of the cell that drives a tap, or the tap's own where a port drives it
# Pads stand beside the driver, in the open rows. Stacked at the bank taps, at the top of the
# channels between the banks, they made the slice's worst static drop (1.09% on slice run 14).
proc clock_feed_anchor {tap} {
  foreach iterm [[[$tap findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [clock_center [$iterm getInst]] }
  }
  return [clock_center $tap]
}

# Pad each tile's buffer with buffers ahead of it until the mean arrival of its registers is within
# half a buffer of the latest tile's. The latest tile sets the target and is never padded.
proc clock_balance {taps master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  estimate_parasitics -placement
  set sinks {}
  set means {}
  set stages {}
  set anchors {}
  foreach tap $taps {
    set name [$tap getName]
    dict set sinks $name [clock_sinks $tap]
    dict set means $name [clock_mean_arrival [dict get $sinks $name]]
    dict set stages $name 20.0
    dict set anchors $name [clock_feed_anchor $tap]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "Clock trunk: target %.1f, the latest tile's mean arrival" $target]

  # Add buffers in up to three rounds, each sized by the delay a buffer of the round before
  set count_all 0
  foreach round {1 2 3} {
    set added {}
    dict for {name mean} $means {
      set count [expr {int(floor(($target - $mean) / [dict get $stages $name] + 0.5))}]
      if {$count < 1} continue
      dict set added $name $count
      set tap [$block findInst $name]
      lassign [dict get $anchors $name] x y
      for {set index 0} {$index < $count} {incr index} {
        set feed [[$tap findITerm A] getNet]
        clock_insert $feed [list [$tap findITerm A]] pad_[incr count_all] $master $x \
          [expr {$y + ($index % 2 ? 1 : -1) * [$master getHeight] * (1 + $index / 2)}]
      }
    }
    if {![dict size $added]} break
    estimate_parasitics -placement
    dict for {name count} $added {
      set mean [clock_mean_arrival [dict get $sinks $name]]
      dict set stages $name [expr {max(5.0, ($mean - [dict get $means $name]) / $count)}]
      dict set means $name $mean
    }
  }
  puts "Clock trunk: $count_all buffers added ahead of [llength $taps] tiles"
  dict for {name mean} $means {
    puts [format "Clock trunk: %s, mean arrival %.1f against %.1f" $name $mean $target]
  }
}
