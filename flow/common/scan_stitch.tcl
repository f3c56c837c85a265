# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]

# Follow a net back through buffers to the cell that drives it
proc source_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [list $net $driver]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Find the net that a scan input port feeds, past any port buffer
proc port_load_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    return [[$buffer findITerm Y] getNet]
  }
  return $net
}

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
puts "Scan: stitching $total flops into $chain_count chains"

# Give each chain an equal share, west to east, and walk it in columns
# An even number of columns, down and up in turn, starts and ends each chain at the north edge,
# where its ports are.
set column_width [expr {8.0 * $dbu}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  set west [lindex $members 0 1]
  set east [lindex $members end 1]
  set columns [expr {2 * max(1, round(($east - $west) / (2 * $column_width)))}]
  set span [expr {max(1, $east - $west + 1) / double($columns)}]
  set walk {}
  foreach member $members {
    set column [expr {min($columns - 1, int(([lindex $member 1] - $west) / $span))}]
    set height [expr {$column % 2 ? [lindex $member 2] : -[lindex $member 2]}]
    lappend walk [list [lindex $member 0] $column $height]
  }
  set walk [lsort -integer -index 1 [lsort -real -index 2 $walk]]

  # Connect scan_in, each flop's QN to the next SI, and the last QN to scan_out
  set previous [port_load_net [$block findBTerm "scan_in\[$chain\]"]]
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
  lassign [source_net [[$block findBTerm "scan_out\[$chain\]"] getNet]] tied driver
  if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "Scan: scan_out\[$chain\] is not tied off, so it cannot take a chain"
  }
  set tie [$driver getInst]
  foreach load [$tied getITerms] {
    if {$load ne $driver} {
      $load connect $previous
    }
  }
  foreach bterm [$tied getBTerms] {
    $bterm connect $previous
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tied
  puts "Scan: chain $chain has [llength $walk] flops in $columns columns, [[lindex $walk 0 0] getName] to [[lindex $walk end 0] getName]"
}

# Check that every scan input is driven
foreach flop $flops {
  if {[[[lindex $flop 0] findITerm SI] getNet] eq "NULL"} {
    error "Scan: [[lindex $flop 0] getName] is on no chain"
  }
}
puts "Scan: QN feeds SI, so data inverts at every flop of a chain"
