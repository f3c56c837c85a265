# Clock-pin slew: size up the clock buffers whose sinks see too slow an edge, on the extracted wires
#
# Sourced by eco_hold.tcl where ECO_CLOCK_SLEW (ps) is above 0, before the hold repair, so that the
# hold buffers allow for the sinks' new arrival. Sign-off holds every register's clock pin to 60 ps
# of slew at the typical corner. On top run 23, 10 capture registers of u_scoreboard stood at up to
# 66.5 ps behind one BUFx12f leaf buffer whose 24 sinks spread over 35 x 29 um. This stage
# reads the slew at every register's clock pin at the scene ECO_CLOCK_SLEW_SCENE (a clock-path
# set_max_transition is not reported by the timer here) and gives each clock net with a sink over
# ECO_CLOCK_SLEW ps the next larger buffer of its driver's family and threshold. A driver that is no
# buffer, or has no larger size, is listed.
#
# With ECO_CLOCK_SLEW_MODE=split, such a net is split instead: its sinks are halved at the median
# of the longer side of their bounding box, and the half whose centre lies farther from the driver
# goes to a new buffer of the driver's own cell, placed at that half's centre and fed from the
# driver's input net, so that both halves keep one buffer stage below the same tree node. Sizing
# did not serve on top run 24: each sized leaf net was routed again, and the longer routes left
# u_scoreboard's capture registers at 68.3 ps (66.5 before) and the leaf of u_contexts' context 7,
# whose wire went from 105 to 140 um, at 74.1 ps. Half the sinks over half the box need about half
# the wire, whatever the new route adds.

set ::eco_slew_procs_only 1
source [file join [file dirname [info script]] eco_slew.tcl]
unset ::eco_slew_procs_only

# The slew at a pin in one scene, in ps: the larger of its rising and falling edges' latest slews
proc eco_clock_pin_slew {pin scene file} {
  sta::redirect_file_begin $file
  report_slews -scenes $scene $pin
  sta::redirect_file_end
  set handle [open $file]
  set text [string trim [read $handle]]
  close $handle
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)$} $text -> rise fall]} {
    error "ECO clock slew: unparsed slew report for [get_full_name $pin]: $text"
  }
  return [expr {max($rise, $fall)}]
}

# Split one clock net: the sinks' half farther from the driver goes to a new buffer in parallel
proc eco_clock_split {block net inst over index} {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    error "ECO clock slew: [$net getName] is driven by [$inst getName] ([$master getName]), not a buffer"
  }
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
  }
  if {$input eq "" || $input eq "NULL"} { error "ECO clock slew: [$inst getName] has no input net" }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { error "ECO clock slew: no location for a sink of [$net getName]" }
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] < 4} { error "ECO clock slew: [$net getName] has [llength $sinks] sinks, too few to split" }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  lassign [$inst getLocation] dx dy
  set centres {}
  foreach group $groups {
    set cx [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
    lappend centres [list $cx $cy [expr {abs($cx - $dx) + abs($cy - $dy)}]]
  }
  set far [expr {[lindex $centres 0 2] > [lindex $centres 1 2] ? 0 : 1}]
  lassign [lindex $centres $far] cx cy
  set name eco_clock_split_$index
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set split [odb::dbNet_create $block ${name}_net]
  $split setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $input }
    if {[$iterm isOutputSignal]} { $iterm connect $split }
  }
  foreach sink [lindex $groups $far] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $split
  }
  $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set dbu [$block getDbUnitsPerMicron]
  puts "ECO clock slew: [$net getName] split ($over sinks over): [llength [lindex $groups $far]] of\
    [llength $sinks] sinks to ${name}_buffer ([$master getName]) at ([format %.2f [expr {$cx / double($dbu)}]],\
    [format %.2f [expr {$cy / double($dbu)}]]), fed from [$input getName]"
}

# Give a few slow sinks of a clock net a buffer of their own, in series at their centre
# On top run 31's first ECO, u_release.bus_valid hung straight on a second-level node of the register
# tree, 108 um from its driver, with 20 leaf and file buffers 10 to 45 um away: halving the net at the
# median moved ten of those to a new buffer and left the far register where it was, at 137.7 ps of
# slew at typical once routed. Where ECO_CLOCK_ISOLATE is 1, a buffer of the driver's cell then
# goes in series in front of those sinks alone, placed at their centre by the resizer
# (insert_buffer), so that they keep about the depth of their siblings behind the leaf buffers.
proc eco_clock_isolate {block net inst names index} {
  set master [[$inst getMaster] getName]
  set xs {}
  set ys {}
  foreach name $names {
    set iterm [eco_slew_find_iterm $block $name]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { error "ECO clock slew: no location for $name" }
    lappend xs $x
    lappend ys $y
  }
  set dbu [$block getDbUnitsPerMicron]
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  set name eco_clock_isolate_$index
  insert_buffer -buffer_cell $master -load_pins [get_pins $names] -location [list $cx $cy] \
    -buffer_name ${name}_buffer -net_name ${name}_net
  puts "ECO clock slew: [$net getName]: [llength $names] of [expr {[llength [$net getITerms]] - 1}] sinks over\
    behind ${name}_buffer ($master) at ([format %.2f $cx], [format %.2f $cy]): [join $names {, }]"
}

proc eco_clock_slew {} {
  set block [ord::get_db_block]
  set limit $::env(ECO_CLOCK_SLEW)
  set mode [expr {[info exists ::env(ECO_CLOCK_SLEW_MODE)] ? $::env(ECO_CLOCK_SLEW_MODE) : "size"}]
  if {$mode ni {size split}} { error "ECO clock slew: ECO_CLOCK_SLEW_MODE is $mode, not size or split" }
  set split_count 0
  set scene $::env(ECO_CLOCK_SLEW_SCENE)
  set file $::env(REPORTS_DIR)/5_6_eco_clock_slew_pin.txt
  set nets [dict create]
  set pins 0
  set worst 0.0
  set sinks [get_pins [all_registers -clock_pins]]
  foreach pin $sinks {
    set slew [eco_clock_pin_slew $pin $scene $file]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $limit} continue
    set name [get_full_name $pin]
    set iterm [eco_slew_find_iterm $block $name]
    if {$iterm eq "NULL"} { error "ECO clock slew: $name not found in the database" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "ECO clock slew: $name has no net" }
    dict lappend nets [$net getName] $name
    incr pins
  }
  puts "ECO clock slew: [llength $sinks] register clock pins at $scene, worst [format %.1f $worst] ps"
  puts "ECO clock slew: $pins clock pins over $limit ps at $scene, on [dict size $nets] nets"
  set sized 0
  dict for {net_name names} $nets {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      puts "ECO clock slew: left $net_name, driven by a port"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$mode eq "split"} {
      set sink_count [expr {[llength [$net getITerms]] - 1}]
      eco_clock_split $block $net $inst [llength $names] [incr split_count]
      # Where ECO_CLOCK_ISOLATE is 1, a few slow sinks among many, at most one in eight, that end on
      # one net after the halving also get a buffer of their own in front of them
      if {[info exists ::env(ECO_CLOCK_ISOLATE)] && $::env(ECO_CLOCK_ISOLATE) && [string match BUF* $master]
          && [llength $names] <= max(1, $sink_count / 8)} {
        set after_nets [lsort -unique [lmap name $names {[[eco_slew_find_iterm $block $name] getNet] getName}]]
        if {[llength $after_nets] == 1} {
          set after_net [$block findNet [lindex $after_nets 0]]
          foreach iterm [$after_net getITerms] {
            if {[$iterm isOutputSignal]} { set after_inst [$iterm getInst] }
          }
          eco_clock_isolate $block $after_net $after_inst $names [incr split_count]
        }
      }
      continue
    }
    set bigger [expr {[string match BUF* $master] ? [eco_slew_size_up $master 1] : ""}]
    if {$bigger eq ""} {
      puts "ECO clock slew: left $net_name, driver [$inst getName] ($master) has no larger buffer"
      continue
    }
    replace_cell [get_cells [$inst getName]] $bigger
    incr sized
    puts "ECO clock slew: [$inst getName] $master -> $bigger ([llength $names] sinks over,\
      [expr {[llength [$net getITerms]] - 1}] sinks)"
  }
  if {$mode eq "split"} {
    global_connect
    puts "ECO clock slew: [expr {$split_count}] clock nets split"
  } else {
    puts "ECO clock slew: $sized clock buffers sized up"
  }
}

if {![info exists ::eco_clock_slew_procs_only]} { eco_clock_slew }
