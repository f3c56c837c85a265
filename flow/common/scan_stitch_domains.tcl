# Scan chains by clock domain

# Return the input that a buffer or clock gate passes on, or nothing for any other cell
proc scan_pass_pin {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB\d)} $master]} {
    return A
  }
  if {[string match ICG* $master]} {
    return CLK
  }
  return ""
}

# Follow a net back through buffers and clock gates to the pin that drives it
# Returns the net reached and its driving pin, or NULL where a port drives it.
proc scan_trace_back {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $net NULL]
    }
    set pass [scan_pass_pin [$driver getInst]]
    if {$pass eq ""} {
      return [list $net $driver]
    }
    set net [[[$driver getInst] findITerm $pass] getNet]
    if {$net eq "NULL"} {
      return [list NULL NULL]
    }
  }
  error "Scan: no driver found within 100 cells of [$net getName]"
}

# Name the input port that a pin's net comes from, past buffers and clock gates
proc scan_source_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  lassign [scan_trace_back $net] root driver
  if {$root eq "NULL" || $driver ne "NULL"} {
    return ""
  }
  foreach bterm [$root getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# Find the net that a scan input port feeds, past any port buffer
proc scan_port_load_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [scan_pass_pin [[lindex $loads 0] getInst]] eq "A"} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Tell whether a flop is the first stage of a synchronizer, which must never end a chain
proc scan_is_sync_first_stage {name} {
  return [string match {*sync.stage1*} $name]
}

# Stitch every scan flop into the chains of its clock domain
# The argument maps each clock port to its chain numbers, south to north, for example {clk {0 1 2 3} pclk 4}.
proc scan_stitch_domains {domain_chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Sort the scan flops by the clock port that reaches them
  set flops [dict create]
  foreach domain [dict keys $domain_chains] {
    dict set flops $domain {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [scan_source_port [$inst findITerm CLK]]
    if {![dict exists $flops $domain]} {
      error "Scan: [$inst getName] is clocked from '$domain', which has no chain"
    }
    set box [$inst getBBox]
    dict lappend flops $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  dict for {domain chains} $domain_chains {
    set members_all [lsort -integer -index 2 [dict get $flops $domain]]
    set total [llength $members_all]
    set count [llength $chains]
    if {$total < $count} {
      error "Scan: $total flops on $domain for $count chains"
    }
    puts "Scan: $total flops on $domain in [llength $chains] chains"

    # Give each chain an equal share, south to north, and walk it in rows
    # An even number of rows, east and west in turn, starts and ends each chain at the west edge,
    # where its ports are.
    set row_height [expr {8.0 * $dbu}]
    set position 0
    foreach chain $chains {
      set members [lrange $members_all [expr {$position * $total / $count}] [expr {($position + 1) * $total / $count - 1}]]
      incr position
      set south [lindex $members 0 2]
      set north [lindex $members end 2]
      set rows [expr {2 * max(1, round(($north - $south) / (2 * $row_height)))}]
      set span [expr {max(1, $north - $south + 1) / double($rows)}]
      set walk {}
      foreach member $members {
        set row [expr {min($rows - 1, int(([lindex $member 2] - $south) / $span))}]
        set across [expr {$row % 2 ? -[lindex $member 1] : [lindex $member 1]}]
        lappend walk [list [lindex $member 0] $row $across]
      }
      set walk [lsort -integer -index 1 [lsort -integer -index 2 $walk]]

      # Keep each clock gate's flops together, gates in the order the walk first meets them
      # Neighbours behind different gates see up to 130 ps of skew at the fast corner, so each such
      # hop needs hold buffers (2,967 of them on top run 12, where the chains followed place alone).
      set groups [dict create]
      foreach step $walk {
        set clock_net [[[lindex $step 0] findITerm CLK] getNet]
        dict lappend groups [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}] $step
      }
      set walk [concat {*}[dict values $groups]]
      puts "Scan: chain $chain on $domain crosses [expr {[dict size $groups] - 1}] clock gate boundaries"

      # Move a chain that would end on a synchronizer's first stage one flop on
      if {[scan_is_sync_first_stage [[lindex $walk end 0] getName]]} {
        set walk [linsert [lrange $walk 0 end-1] end-1 [lindex $walk end]]
      }

      # Connect scan_in, each flop's QN to the next SI, and the last QN to scan_out
      set previous [scan_port_load_net [$block findBTerm "scan_in\[$chain\]"]]
      foreach step $walk {
        set inst [lindex $step 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        }
        set previous [$output getNet]
      }

      # Hand scan_out from its tie cell to the chain end
      set port [$block findBTerm "scan_out\[$chain\]"]
      lassign [scan_trace_back [$port getNet]] tied driver
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        error "Scan: scan_out\[$chain\] is not tied off, so it cannot take a chain"
      }
      foreach load [$tied getITerms] {
        if {$load eq $driver} continue
        if {[scan_pass_pin [$load getInst]] ne "A"} {
          error "Scan: the tie cell of scan_out\[$chain\] also drives [[$load getInst] getName]"
        }
        $load connect $previous
      }
      foreach bterm [$tied getBTerms] {
        $bterm connect $previous
      }
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tied
      puts "Scan: chain $chain on $domain has [llength $walk] flops in $rows rows,\
        [[lindex $walk 0 0] getName] to [[lindex $walk end 0] getName]"
    }
  }
  puts "Scan: QN feeds SI, so data inverts at every flop of a chain"
}

# Trace every chain back from scan_out to scan_in and check it
# Each scan flop must lie on exactly one chain of its own clock domain, no chain may end on a
# synchronizer's first stage, and every scan flop and clock gate must take scan_en.
proc scan_check_domains {domain_chains} {
  set block [ord::get_db_block]
  set failures {}
  set on_chain [dict create]

  dict for {domain chains} $domain_chains {
    foreach chain $chains {
      set port [$block findBTerm "scan_out\[$chain\]"]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend failures "chain $chain: scan_out\[$chain\] is not connected"
        continue
      }

      # Walk back from QN to SI until the chain's scan input is reached
      set length 0
      set net [$port getNet]
      set ended ""
      set started 0
      while {1} {
        lassign [scan_trace_back $net] root driver
        if {$root eq "NULL"} {
          lappend failures "chain $chain: a buffer input is open after $length flops"
          break
        }
        if {$driver eq "NULL"} {
          if {[lsearch -exact [lmap bterm [$root getBTerms] {$bterm getName}] "scan_in\[$chain\]"] < 0} {
            lappend failures "chain $chain: reaches [$root getName] after $length flops, not scan_in\[$chain\]"
          } else {
            set started 1
          }
          break
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {![string match SDFH* [[$inst getMaster] getName]] || [[$driver getMTerm] getName] ne "QN"} {
          lappend failures "chain $chain: [$root getName] is driven by $name/[[$driver getMTerm] getName], not a scan flop"
          break
        }
        if {[dict exists $on_chain $name]} {
          lappend failures "chain $chain: $name is already on chain [dict get $on_chain $name]"
          break
        }
        dict set on_chain $name $chain
        incr length
        if {$ended eq ""} {
          set ended $name
        }
        set clock [scan_source_port [$inst findITerm CLK]]
        if {$clock ne $domain} {
          lappend failures "chain $chain: $name is clocked from '$clock', not $domain"
        }
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} {
          lappend failures "chain $chain: $name has no scan input"
          break
        }
      }
      if {$ended ne "" && [scan_is_sync_first_stage $ended]} {
        lappend failures "chain $chain: ends on $ended, the first stage of a synchronizer"
      }
      if {$started} {
        puts "Scan: chain $chain on $domain, $length flops, ends on $ended"
      }
    }
  }

  # Check that every scan flop is on a chain and every scan flop and clock gate takes scan_en
  set off_chain 0
  set no_enable 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {![dict exists $on_chain [$inst getName]] && [incr off_chain] <= 5} {
        lappend failures "[$inst getName] is on no chain"
      }
    } elseif {![string match ICG* $master]} {
      continue
    }
    if {[scan_source_port [$inst findITerm SE]] ne "scan_en" && [incr no_enable] <= 5} {
      lappend failures "[$inst getName] ($master) does not take scan_en on SE"
    }
  }
  if {$off_chain > 5} {
    lappend failures "[expr {$off_chain - 5}] more scan flops are on no chain"
  }
  if {$no_enable > 5} {
    lappend failures "[expr {$no_enable - 5}] more cells do not take scan_en"
  }

  foreach failure $failures {
    puts "Scan check: $failure"
  }
  if {[llength $failures]} {
    error "Scan check: [llength $failures] failures"
  }
  puts "Scan check: [dict size $on_chain] flops on [llength [concat {*}[dict values $domain_chains]]] chains, each in its own clock domain"
}

# Build a buffer tree behind an input port with many loads, four ways at every level
# The router's own repair strings long chains of buffers across a net of thousands of loads, which is
# slower than a tree. Each group is split at the median of its longer side and then of the other,
# and every group of at most leaf_size loads gets its own buffer at its centre.
proc scan_fanout_tree {port_name leaf_size leaf_master branch_master {keep_master sgu_slice}} {
  set block [ord::get_db_block]
  set net [scan_port_load_net [$block findBTerm $port_name]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq $keep_master} continue
    set box [$iterm getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set ::scan_tree_count 0
  set root [scan_fanout_group $loads $leaf_size $leaf_master $branch_master ${port_name}_tree]
  [lindex $root 0] connect $net
  puts "Scan: [llength $loads] loads of $port_name behind a tree of $::scan_tree_count buffers"
}

# Drive a group of loads from a new buffer, through a level of groups when it is too large
# Returns the buffer's input pin and its place.
proc scan_fanout_group {loads leaf_size leaf_master branch_master prefix} {
  if {[llength $loads] <= $leaf_size} {
    set children $loads
    set master $leaf_master
  } else {
    set children {}
    foreach half [scan_split $loads] {
      foreach quarter [scan_split $half] {
        lappend children [scan_fanout_group $quarter $leaf_size $leaf_master $branch_master $prefix]
      }
    }
    set master $branch_master
  }
  set x [expr {[tcl::mathop::+ {*}[lmap child $children {lindex $child 1}]] / [llength $children]}]
  set y [expr {[tcl::mathop::+ {*}[lmap child $children {lindex $child 2}]] / [llength $children]}]
  set block [ord::get_db_block]
  set name ${prefix}_$::scan_tree_count
  incr ::scan_tree_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  # Name the net apart from its driver, since Verilator and Icarus refuse an instance and a net of one name
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $output
  foreach child $children {
    [lindex $child 0] disconnect
    [lindex $child 0] connect $output
  }
  return [list [$buffer findITerm A] $x $y]
}

# Split loads in two at the median of the longer side of their box
proc scan_split {loads} {
  if {[llength $loads] < 2} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set up [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$across >= $up ? 1 : 2}] $loads]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}
