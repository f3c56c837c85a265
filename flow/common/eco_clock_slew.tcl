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

proc eco_clock_slew {} {
  set block [ord::get_db_block]
  set limit $::env(ECO_CLOCK_SLEW)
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
  puts "ECO clock slew: $sized clock buffers sized up"
}

eco_clock_slew
