# Scan flop replacement

# Find the scan enable and the flops
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    lappend plain [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[regexp {^DFF} $master]} {
    lappend kept $inst
  }
}
puts "Scan: [llength $plain] flops to replace, [llength $kept] asynchronous flops kept"

# Keep the synchronizers' flops, the only ones with an asynchronous reset
foreach inst $kept {
  set master [[$inst getMaster] getName]
  if {![string match DFFASRHQN* $master]} {
    error "Scan: [$inst getName] is a $master, which has no scan twin"
  }
  puts "Scan: keeping [$inst getName] ($master)"
}

# Replace each flop by its scan twin under the same name
# swapMaster refuses masters with other pins, so each twin is a new instance that takes over the nets.
foreach entry $plain {
  lassign $entry inst twin_name
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
}

# Attach the new pins to the supplies
global_connect
puts "Scan: [llength $plain] flops replaced by SDFH, scan enable on [$scan_enable getName]"
