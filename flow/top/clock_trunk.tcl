# Clock trunk and taps of the top

source [file dirname [info script]]/clock_arrival.tcl

# Place a clock buffer on a net and return the net that it drives
proc clock_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  # Name the net apart from its driver, since Verilator refuses an instance and a net of one name
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Move every load of one net but the named pins to another
proc clock_move_loads {from to {keep {}}} {
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || $iterm in $keep} continue
    $iterm disconnect
    $iterm connect $to
  }
}

# Build the trunk from the clk port west along the corridor
# A buffer stands below each slice's clock pin, more stand between so that no stretch is longer
# than the given span, and the last one, at the top region's east edge, drives the root of the top's
# own tree. The slices' clock pins come off the clock here and join their trunk buffers through
# their taps once the top's tree is built.
proc clock_trunk_build {master_name span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm clk] getNet]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

  # Take the slices' clock pins off the port's net
  set ::clock_slice_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sgu_slice"} continue
    set iterm [$inst findITerm clk]
    set box [$iterm getBBox]
    lappend ::clock_slice_pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
    $iterm disconnect
  }
  if {[llength $::clock_slice_pins] != 4} {
    error "Clock: expected four slice clock pins, found [llength $::clock_slice_pins]"
  }
  set ::clock_slice_pins [lsort -integer -index 1 $::clock_slice_pins]
  set trunk_y [expr {[lindex $::clock_slice_pins 0 2] - round(1.5 * $dbu)}]

  # Put the top's own sinks behind the root buffer
  set top_x [expr {round(([[odb::dbDoubleProperty_find $block sgu_top_region_width] getValue] - 2.0) * $dbu)}]
  set root_net [clock_buffer clock_top_root $master_name $top_x $trunk_y $port_net]
  clock_move_loads $port_net $root_net [list [[$block findInst clock_top_root] findITerm A]]

  # List the stops east of the root, with a slice's tap at its own clock pin
  set stops {}
  set previous_x $top_x
  set index 0
  foreach pin [concat $::clock_slice_pins [list [list NULL $port_x 0]]] {
    lassign $pin iterm x
    set pieces [expr {max(1, int(ceil(($x - $previous_x) / ($span * double($dbu)))))}]
    for {set k 1} {$k < $pieces} {incr k} {
      lappend stops [list [expr {$previous_x + $k * ($x - $previous_x) / $pieces}] NULL]
    }
    if {$iterm ne "NULL"} {
      lappend stops [list $x $iterm]
    }
    set previous_x $x
  }

  # Insert the trunk buffers from the west end east, each driving the one west of it
  set ::clock_taps {}
  set next [[$block findInst clock_top_root] findITerm A]
  foreach stop $stops {
    lassign $stop x iterm
    set name clock_trunk_$index
    set net [clock_buffer $name $master_name $x $trunk_y $port_net]
    $next disconnect
    $next connect $net
    set next [[$block findInst $name] findITerm A]
    if {$iterm ne "NULL"} {
      lappend ::clock_taps [list $iterm $net]
    }
    incr index
  }
  global_connect

  # Route the trunk at double width and spacing
  # Each stage drives up to a slice pitch, where the wire's resistance is most of the stage delay.
  create_ndr -name clock_trunk \
    -width {M2:0.036 M3:0.036 M4:0.048 M5:0.048 M6:0.064 M7:0.064} \
    -spacing {M2:0.036 M3:0.036 M4:0.048 M5:0.048 M6:0.064 M7:0.064}
  set trunk_nets [list [$port_net getName]]
  for {set k 0} {$k < $index} {incr k} { lappend trunk_nets clock_trunk_${k}_net }
  foreach name $trunk_nets { assign_ndr -ndr clock_trunk -net $name }
  puts "Clock: [llength $trunk_nets] trunk nets on the double width and spacing rule"
  puts [format "Clock: trunk of %d buffers from x %.1f to %.1f um at y %.1f um, the top's root at x %.1f um" \
    $index [expr {[lindex $stops 0 0] / double($dbu)}] [expr {[lindex $stops end 0] / double($dbu)}] \
    [expr {$trunk_y / double($dbu)}] [expr {$top_x / double($dbu)}]]
}

# Hang each detached register file clock pin on a buffer of its own beside the pin
# The buffer is fed from the input of the nearest leaf buffer that drives registers, so that it
# stands level with that leaf and the memory is clocked with its neighbours. Each pin is placed by
# distance alone: trying each net of the tree path under the timer, as for the slice's banks, takes
# minutes a pin at the top's size.
proc clock_files_attach {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  foreach entry $::macro_clock_pins {
    lassign $entry iterm root
    set leaves [macro_clock_leaves $root]
    if {![llength $leaves]} {
      error "Clock: no leaf buffer drives registers under $root"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach leaf $leaves {
      lassign [[lindex $leaf 1] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list [lindex $leaf 1] $distance]
      }
    }
    set feed [[[lindex $best 0] findITerm A] getNet]
    set inst [$iterm getInst]
    set name clock_file_[string map {. _ / _ [ _ ] _ \\ {}} [$inst getName]]_[[$iterm getMTerm] getName]
    set net [clock_buffer $name $master_name [expr {$x - [$master getWidth]}] $y $feed]
    $iterm connect $net
    puts "Clock: [$inst getName]/[[$iterm getMTerm] getName] on $name, fed beside [[lindex $best 0] getName]"
  }
  global_connect
}

# Feed each register file clock buffer that comes late one level up the tree, where that brings it
# nearer the top's registers' mean arrival
# clock_files_attach feeds a file's buffer level with its nearest leaf buffer, by distance alone.
# On top run 31 the files under the far ends of clkbuf_2_1_0_clock_top_root_net_regs came 40 ps
# after the top's mean, flat at SS and at FF: u_scoreboard.u_store.g_shallow.g_part[3]'s clock pins
# at 591.7 and 429.0 ps, against 551.4 and 389.2. At FF that pin was the late end of the skew over
# both levels (113.0 ps), 10.3 ps after the top's latest register. A file later than the mean by
# more than late ps at the slow corner, on the placement estimate, is fed from the input net of the
# tree buffer that fed it, and the change is kept where the file's arrival comes nearer the mean.
proc clock_files_balance {late} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set mean [lindex [clock_spread [clock_top_registers] slow] 2]
  set moved 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match clock_file_* [$inst getName]]} continue
    set input [$inst findITerm A]
    set feed [$input getNet]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] -filter "direction == input"]
    if {[llength $loads] != 1} { error "Clock: [$inst getName] drives [llength $loads] pins" }
    set arrival [clock_arrival_now $loads slow]
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$arrival - $mean <= $late || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts [format "Clock: %s at %.1f ps, %+.1f ps from the mean, stays on %s" [$inst getName] $arrival \
        [expr {$arrival - $mean}] [$feed getName]]
      continue
    }
    set parent [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $parent
    estimate_parasitics -placement
    set trial [clock_arrival_now $loads slow]
    if {abs($trial - $mean) < abs($arrival - $mean)} {
      incr moved
      puts [format "Clock: %s from %.1f to %.1f ps (%+.1f ps from the mean), fed from %s in place of %s" \
        [$inst getName] $arrival $trial [expr {$trial - $mean}] [$parent getName] [$feed getName]]
    } else {
      $input disconnect
      $input connect $feed
      estimate_parasitics -placement
      puts [format "Clock: %s stays on %s at %.1f ps (%.1f ps one level up)" [$inst getName] [$feed getName] \
        $arrival $trial]
    }
  }
  puts [format "Clock: %d register file clock buffers fed one level up; top registers' mean %.1f ps at the slow corner" \
    $moved $mean]
}

# Return the clock pins of the top's own registers, macros left out
proc clock_top_registers {} {
  set pins {}
  foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $master] || $master eq "sgu_slice"} continue
    lappend pins $pin
  }
  return $pins
}

# Add buffers in series in front of a pin until a measured arrival comes within half a buffer of
# its target, and return that arrival
# The measure is a command that returns the arrival in ps at the slow corner. Until a buffer has
# been measured, its delay is taken as TOP_PAD_STEP. After the first buffer, the steps still needed
# go in at once, less one, so that few measures are taken.
proc clock_pad {iterm master_name target measure name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set x [expr {[$box xMin] - 0.2 * $dbu}]
  set y [expr {[$box yMin] - 0.2 * $dbu}]
  set arrival [uplevel #0 $measure]
  set step $::env(TOP_PAD_STEP)
  set count 0
  while {$target - $arrival > $step / 2} {
    set batch [expr {$count ? max(1, int(($target - $arrival) / $step) - 1) : 1}]
    if {$count + $batch > 60} {
      error "Clock: $name is still [format %.1f [expr {$target - $arrival}]] ps early after $count buffers"
    }
    for {set k 0} {$k < $batch} {incr k} {
      set net [clock_buffer ${name}_pad$count $master_name $x $y [$iterm getNet]]
      $iterm disconnect
      $iterm connect $net
      incr count
    }
    estimate_parasitics -placement
    set before $arrival
    set arrival [uplevel #0 $measure]
    set step [expr {($arrival - $before) / $batch}]
  }
  puts [format "Clock: %s padded with %d buffers to %.1f ps, target %.1f ps" $name $count $arrival $target]
  return $arrival
}

# Read the slice's clock latency, as measured on its clocked database, in ps
# Returns a dictionary with the count, least, mean and greatest arrival at its registers and banks.
proc clock_slice_latency {file_name} {
  set file [open $file_name]
  set latency [dict create]
  while {[gets $file line] >= 0} {
    if {![regexp {^(registers|banks) (\d+) (\S+) (\S+) (\S+)$} $line -> group count least mean greatest]} {
      error "Clock: cannot read '$line' in $file_name"
    }
    dict set latency $group [list $count $least $mean $greatest]
  }
  close $file
  if {![dict exists $latency registers] || ![dict exists $latency banks]} {
    error "Clock: $file_name lacks the registers or the banks"
  }
  return $latency
}

# Trim the taps so that the slices' registers and the top's see the clock at one mean arrival
# Each slice tap gets a buffer at its clock pin. The target is the later of the top's own mean
# arrival and the latest that a slice reaches through its tap alone; the top's root, then each tap,
# is padded up to it.
proc clock_taps_trim {master_name latency_slow} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach tap $::clock_taps {
    lassign $tap iterm net
    set box [$iterm getBBox]
    set tap_net [clock_buffer clock_tap_$index $master_name [$box xMin] [expr {[$box yMin] - 0.4 * $dbu}] $net]
    $iterm connect $tap_net
    incr index
  }
  estimate_parasitics -placement
  set ::clock_top_pins [clock_top_registers]

  # Find the target
  lassign [clock_spread $::clock_top_pins slow] count low top_mean high
  set target $top_mean
  foreach tap $::clock_taps {
    set pin [get_pins [[[lindex $tap 0] getInst] getName]/clk]
    set target [expr {max($target, [clock_arrival $pin slow] + $latency_slow)}]
  }
  puts [format "Clock: top registers %d, mean %.1f ps, target %.1f ps with %.1f ps inside the slices" \
    $count $top_mean $target $latency_slow]

  # Pad the top's root, then each slice's tap
  clock_pad [[$block findInst clock_top_root] findITerm A] $master_name $target \
    {lindex [clock_spread $::clock_top_pins slow] 2} clock_top_root
  foreach tap $::clock_taps {
    set iterm [lindex $tap 0]
    set name [[$iterm getInst] getName]
    clock_pad $iterm $master_name [expr {$target - $latency_slow}] [list clock_arrival_now [get_pins $name/clk] slow] clock_tap_$name
  }
  global_connect
}

# Return the clock pins of the top's registers and register files on paths to or from its ports
# A port is followed through buffers only, which finds the registers that take an input or drive an
# output straight. Scan enable and the resets reach nearly every register and are left out.
proc clock_port_registers {} {
  set cells [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in {clk pclk scan_en rst_n presetn} || [$bterm getNet] eq "NULL"} continue
    set frontier [list [$bterm getNet]]
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} continue
          if {[$bterm getIoType] ne "INPUT" && ![$iterm isOutputSignal]} continue
          if {[string match BUF* $master]} {
            lappend next [[$inst findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]] getNet]
          } elseif {[string match SDFH* $master] || [string match fake* $master]} {
            dict set cells [string map {\\ {}} [$inst getName]] 1
          }
        }
      }
      set frontier [lsearch -all -inline -not -exact $next NULL]
    }
  }
  set pins {}
  foreach pin [concat $::clock_top_pins $::clock_file_pins] {
    if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Report insertion delay and skew over both levels at both corners
# A slice's registers and banks are counted from its clock pin's arrival with the latencies measured
# on the slice's clocked database. Insertion is the late arrival, skew spans the arrivals midway
# between early and late.
proc clock_report {file_name} {
  set ::clock_top_pins [clock_top_registers]
  set ::clock_file_pins {}
  foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend ::clock_file_pins $pin
    }
  }
  set port_pins [clock_port_registers]
  set report [open $file_name w]
  foreach corner {slow fast} latency_file [list $::env(TOP_SLICE_LATENCY_SLOW) $::env(TOP_SLICE_LATENCY_FAST)] {
    set latency [clock_slice_latency $latency_file]
    lassign [dict get $latency registers] count register_least register_mean register_greatest
    lassign [dict get $latency banks] count bank_least bank_mean bank_greatest
    set rows {}
    lappend rows [list "top registers" {*}[clock_spread $::clock_top_pins $corner] \
      [lindex [clock_spread $::clock_top_pins $corner max] 3]]
    lappend rows [list "register file clock pins" {*}[clock_spread $::clock_file_pins $corner] \
      [lindex [clock_spread $::clock_file_pins $corner max] 3]]
    lappend rows [list "top port registers" {*}[clock_spread $port_pins $corner] \
      [lindex [clock_spread $port_pins $corner max] 3]]
    set low [tcl::mathfunc::min [lindex $rows 0 2] [lindex $rows 1 2]]
    set high [tcl::mathfunc::max [lindex $rows 0 4] [lindex $rows 1 4]]
    set insertion [tcl::mathfunc::max [lindex $rows 0 5] [lindex $rows 1 5]]
    foreach inst [lsort [lmap cell [get_cells -filter "ref_name == sgu_slice"] {get_full_name $cell}]] {
      set pin [get_pins $inst/clk]
      set arrival [clock_arrival $pin $corner]
      set late [clock_arrival $pin $corner max]
      lappend rows [list "$inst clk pin" 1 $arrival $arrival $arrival $late]
      lappend rows [list "$inst registers" [lindex [dict get $latency registers] 0] [expr {$arrival + $register_least}] \
        [expr {$arrival + $register_mean}] [expr {$arrival + $register_greatest}] [expr {$late + $register_greatest}]]
      lappend rows [list "$inst banks" [lindex [dict get $latency banks] 0] [expr {$arrival + $bank_least}] \
        [expr {$arrival + $bank_mean}] [expr {$arrival + $bank_greatest}] [expr {$late + $bank_greatest}]]
      set low [expr {min($low, $arrival + min($register_least, $bank_least))}]
      set high [expr {max($high, $arrival + max($register_greatest, $bank_greatest))}]
      set insertion [expr {max($insertion, $late + max($register_greatest, $bank_greatest))}]
    }
    puts $report "$corner corner"
    puts $report [format "%-28s %6s %8s %8s %8s %10s" "clock pins" count least mean greatest "insertion"]
    foreach row $rows {
      puts $report [format "%-28s %6d %8.1f %8.1f %8.1f %10.1f" {*}$row]
    }
    puts $report [format "insertion %.1f ps, skew over both levels %.1f ps, top port registers spread %.1f ps\n" \
      $insertion [expr {$high - $low}] [expr {[lindex $rows 2 4] - [lindex $rows 2 2]}]]
  }
  close $report
  puts [exec cat $file_name]
}
