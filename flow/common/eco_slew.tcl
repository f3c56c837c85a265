# Slew repair on the extracted wires, net by net at each miss's driver
#
# Sourced by eco_hold.tcl where ECO_SLEW_REPAIR is 1, after the extracted parasitics are read and
# before any other cell changes. repair_design does not reach every net that the timer counts over
# the limit: on slice run 17's global routes, where the timer counted 81 pins over 320 ps, it
# repaired 19 nets and never visited the 38-load net of the XNOR u_prefix/_2047_ (624.6 ps at its far
# loads, 620.8 ps in sign-off once routed); with a fanout limit of 16 added, it buffered 319 other
# nets and still left that one. This stage takes the timer's own list of pins over the limit, less
# ECO_SLEW_MARGIN percent for the wires that the ECO routes again, and mends each net at its driver:
# - a buffer or inverter (the output ports' buffers among them) is sized up within its family,
#   to the smallest size of at least twice its drive, where one is free to use;
# - a buffer or inverter of the largest size is listed and left;
# - any other cell gets a new buffer (ECO_SLEW_BUFFER_CELL) beside it that drives all the net's
#   loads over the net's old wire, where setup has ECO_SLEW_SETUP_ROOM ps. Slice run 19 placed
#   such buffers at their loads' centroid: once routed, the wire to the centroid and the wire on
#   from it put 362 ps and 451 ps into one path of u_writer, and setup fell to -491 ps at SS;
# - a clock net, a net driven by an input port, or one whose setup has no room is listed and left.
# New and resized cells are legalized and their nets routed again by eco_hold.tcl.

# The design's slew limit in ps: the SDC's set_max_transition, else ECO_SLEW_LIMIT (the cells' own)
proc eco_slew_limit {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set limits [regexp -all -inline -line {^set_max_transition\s+(\S+)\s+\[current_design\]\s*$} $text]
  if {[llength $limits] == 2} {
    return [lindex $limits 1]
  }
  # Without one in the SDC, the Liberty limit stands, which ECO_SLEW_LIMIT must then give
  if {[llength $limits] == 0 && [info exists ::env(ECO_SLEW_LIMIT)] && $::env(ECO_SLEW_LIMIT) ne ""} {
    return $::env(ECO_SLEW_LIMIT)
  }
  error "ECO slew: expected one set_max_transition on the design in $sdc, or none and ECO_SLEW_LIMIT,\
    found [expr {[llength $limits] / 2}]"
}

# Names of the pins and ports over limit_ps at any corner, from the timer's violator report
# (without -scenes it reports the first scene alone)
proc eco_slew_violators {limit_ps sdc_limit report} {
  set_max_transition $limit_ps [current_design]
  report_check_types -scenes $::env(CORNERS) -max_slew -violators > $report
  set_max_transition $sdc_limit [current_design]
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set names {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> name]} {
      if {[lsearch -exact $names $name] < 0} { lappend names $name }
    } elseif {![regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
      error "ECO slew: unparsed line in $report: $line"
    }
  }
  return $names
}

proc eco_slew_drive {master} {
  if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> kind drive fast vt]} { return {} }
  return [list $kind $drive $fast $vt]
}

# The smallest free buffer or inverter of the same kind and threshold with at least factor times
# the drive, and more than it
proc eco_slew_size_up {master {factor 2}} {
  lassign [eco_slew_drive $master] kind drive fast vt
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_${vt}] {
    set name [get_name $cell]
    lassign [eco_slew_drive $name] k d f v
    if {$k ne $kind || $v ne $vt || $d < $factor * $drive || $d <= $drive} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {$barred} continue
    if {$best eq "" || $d < $best_drive} {
      set best $name
      set best_drive $d
    }
  }
  return $best
}

proc eco_slew_setup_slack {loads} {
  set worst 1.0
  foreach load $loads {
    lassign $load kind name
    if {$kind eq "pin"} {
      set paths [find_timing_paths -path_delay max -through [get_pins $name] -group_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay max -to [get_ports $name] -group_path_count 1]
    }
    foreach path $paths { set worst [expr {min($worst, [$path slack])}] }
  }
  return $worst
}

# The timer's report prints a pin's name with its brackets unescaped, while the database keeps the
# backslashes in the names of flops that synthesis named after a bus bit, and none in generate scopes
proc eco_slew_find_iterm {block name} {
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} { return $iterm }
  set slash [string last / $name]
  if {$slash < 0} { return NULL }
  set path [string range $name 0 [expr {$slash - 1}]]
  set term [string range $name [expr {$slash + 1}] end]
  set leaf_at [expr {[string last / $path] + 1}]
  set leaf [string map {[ \\[ ] \\]} [string range $path $leaf_at end]]
  set iterm [$block findITerm "[string range $path 0 [expr {$leaf_at - 1}]]$leaf/$term"]
  if {$iterm ne "NULL"} { return $iterm }
  return [$block findITerm "[string map {[ \\[ ] \\]} $path]/$term"]
}

# Split the far loads of a net whose driver is already the largest of its family
# Its slew comes from the wire's resistance, which a stronger driver does not mend: on slice run 24
# the BUFx24 u_writer/wire7904 still gave 370 ps at nine loads 40 um away and two more 97 um away,
# and the BUFx24 on scan_out[3] 369 ps at the port 119 um away. The loads go into groups, each the
# loads within ECO_SLEW_SPLIT_GROUP um of the group's nearest load to the driver; every group whose
# nearest load is over ECO_SLEW_SPLIT_LENGTH um away gets a buffer (ECO_SLEW_BUFFER_CELL) halfway
# between the driver and the group's centroid, which drives that group alone, where setup through
# the group has ECO_SLEW_SPLIT_ROOM ps: a repeater halfway along a long wire takes about as much
# delay out of the wire as it adds, so the room asked is less than a buffer beside a driver needs.
# The groups hang side by side on the driver, which suits loads in a cluster or two: on the top's
# trial for top run 28, the reset net's four loads along 570 um each got a buffer halfway, and
# sign-off then read 466 ps at the farthest buffer's input, where top run 27's routed wire had met
# the limit. The top therefore sets ECO_SLEW_SPLIT_LENGTH to 0.
# Returns the count of buffers, or "" where none was placed.
proc eco_slew_split {net driver loads tag} {
  # ECO_SLEW_SPLIT_LENGTH of 0 leaves every such net as it is
  if {$::env(ECO_SLEW_SPLIT_LENGTH) <= 0} { return "" }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$driver getAvgXY] ok x0 y0
  if {!$ok} { error "ECO slew: no location for the driver of [$net getName]" }
  set placed {}
  foreach load $loads {
    lassign $load kind name object
    if {$kind eq "pin"} {
      lassign [$object getAvgXY] ok x y
      if {!$ok} { error "ECO slew: no location for $name" }
    } else {
      set box [$object getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend placed [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $load]
  }
  set group_reach [expr {$::env(ECO_SLEW_SPLIT_GROUP) * $dbu}]
  set groups {}
  foreach item [lsort -real -index 0 $placed] {
    lassign $item distance x y load
    set found -1
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g 0] d gx gy
      if {abs($x - $gx) + abs($y - $gy) <= $group_reach} { set found $g; break }
    }
    if {$found < 0} {
      lappend groups [list $item]
    } else {
      lset groups $found [concat [lindex $groups $found] [list $item]]
    }
  }
  set count 0
  foreach group $groups {
    if {[lindex $group 0 0] <= $::env(ECO_SLEW_SPLIT_LENGTH) * $dbu} continue
    set sx 0.0
    set sy 0.0
    set group_loads {}
    foreach item $group {
      set sx [expr {$sx + [lindex $item 1]}]
      set sy [expr {$sy + [lindex $item 2]}]
      lappend group_loads [lindex $item 3]
    }
    set slack [eco_slew_setup_slack $group_loads]
    if {$slack < $::env(ECO_SLEW_SPLIT_ROOM) * 1e-12} {
      puts "ECO slew: no split of [$net getName] for [llength $group] loads, setup slack [sta::format_time $slack 1] ps"
      continue
    }
    set x [expr {($x0 + $sx / [llength $group]) / 2.0 / $dbu}]
    set y [expr {($y0 + $sy / [llength $group]) / 2.0 / $dbu}]
    set objects {}
    foreach load $group_loads {
      lassign $load kind name
      lappend objects [expr {$kind eq "pin" ? [get_pins $name] : [get_ports $name]}]
    }
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER_CELL) -load_pins $objects -location [list $x $y] \
      -buffer_name eco_slew${tag}_split_[incr ::eco_slew_splits] -net_name eco_slew${tag}_split_net
    incr count
    puts "ECO slew: $::env(ECO_SLEW_BUFFER_CELL) at ([format %.2f $x], [format %.2f $y]) on [$net getName] for\
      [llength $group] loads from [format %.1f [expr {[lindex $group 0 0] / double($dbu)}]] um, setup slack\
      [expr {$slack >= 1.0 ? "unconstrained" : "[sta::format_time $slack 1] ps"}]"
  }
  return [expr {$count ? $count : ""}]
}
set ::eco_slew_splits 0
if {![info exists ::eco_slew_sized]} { set ::eco_slew_sized [dict create] }

# TAG names a later pass (its buffers and report), such as the one after the hold repair
proc eco_slew_repair {{tag ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sdc_limit [eco_slew_limit $::env(ECO_SDC)]
  set target [expr {$sdc_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  set room [expr {$::env(ECO_SLEW_SETUP_ROOM) * 1e-12}]
  set names [eco_slew_violators $target $sdc_limit $::env(REPORTS_DIR)/5_6_eco_slew${tag}_before.rpt]
  puts "ECO slew$tag: [llength $names] pins over [format %.1f $target] ps (the limit $sdc_limit ps less\
    $::env(ECO_SLEW_MARGIN)%)"

  # Group the pins by net
  set nets [dict create]
  foreach name $names {
    set iterm [eco_slew_find_iterm $block $name]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "ECO slew: $name is neither a cell pin nor a port" }
      set net [$bterm getNet]
    }
    if {$net eq "NULL"} { error "ECO slew: $name has no net" }
    dict lappend nets [$net getName] $name
  }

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
        lappend loads [list pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName] $bterm] }
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend left "$net_name (clock net)"
      continue
    }
    if {$driver eq ""} {
      lappend left "$net_name (driven by a port)"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set worst_pin [lindex $pins 0]

    # A buffer or inverter: size it up, unless an earlier pass sized it and it is still over; such a
    # net's far loads are split off as a largest driver's are (on slice run 24, scan_out[3]: its
    # repeater went from BUFx6f to BUFx12 to BUFx24 over two passes, and the estimate still read
    # 368 ps at the port, 119 um away)
    if {[llength [eco_slew_drive $master]] && [dict exists $::eco_slew_sized $net_name]} {
      set split [eco_slew_split $net $driver $loads $tag]
      if {$split ne ""} {
        incr buffered $split
        continue
      }
    }
    if {[llength [eco_slew_drive $master]]} {
      set bigger [eco_slew_size_up $master]
      if {$bigger eq ""} { set bigger [eco_slew_size_up $master 1] }
      if {$bigger eq ""} {
        set split [eco_slew_split $net $driver $loads $tag]
        if {$split eq ""} {
          lappend left "$net_name (driver [$inst getName] $master, the largest of its family)"
        } else {
          incr buffered $split
        }
        continue
      }
      if {$bigger ne ""} {
        replace_cell [get_cells [$inst getName]] $bigger
        dict set ::eco_slew_sized $net_name 1
        incr sized
        puts "ECO slew: [$inst getName] $master -> $bigger on $net_name ([llength $pins] pins over, [llength $loads] loads)"
        continue
      }
    }

    # Otherwise a buffer that takes all the loads, where setup has room for it
    set slack [eco_slew_setup_slack $loads]
    if {$slack < $room} {
      lappend left "$net_name (driver [$inst getName] $master, setup slack [sta::format_time $slack 1] ps)"
      continue
    }
    lassign [$driver getAvgXY] ok x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set cell $::env(ECO_SLEW_BUFFER_CELL)
    set load_objects {}
    foreach load $loads {
      lassign $load kind name
      lappend load_objects [expr {$kind eq "pin" ? [get_pins $name] : [get_ports $name]}]
    }
    insert_buffer -buffer_cell $cell -load_pins $load_objects -location [list $x $y] \
      -buffer_name eco_slew${tag}_buffer_[incr buffered] -net_name eco_slew${tag}_net
    puts "ECO slew: $cell at ([format %.2f $x], [format %.2f $y]) after [$inst getName] ($master) on $net_name,\
      [llength $loads] loads, setup slack [expr {$slack >= 1.0 ? "unconstrained" : "[sta::format_time $slack 1] ps"}]"
  }
  puts "ECO slew: [dict size $nets] nets over the target; $sized drivers sized up, $buffered buffers added,\
    [llength $left] nets left"
  foreach item $left {
    puts "ECO slew: left $item"
  }
}

if {![info exists ::eco_slew_procs_only]} { eco_slew_repair }
