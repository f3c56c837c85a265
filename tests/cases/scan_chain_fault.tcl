# Damaged scan chains of the top
#
# Renames the end of chain 0 as a synchronizer's first stage, clocks one pclk chain flop from clk,
# and takes scan_en off one clock gate, so that the chain check must fail three times.

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# Rename the flop that drives scan_out[0]
source [file dirname [info script]]/../../flow/common/scan_stitch_domains.tcl
lassign [scan_trace_back [[$block findBTerm {scan_out[0]}] getNet]] net driver
set end [$driver getInst]
puts "Fault: [$end getName] becomes u_fault_sync.stage1"
$end rename u_fault_sync.stage1

# Clock the first pclk scan flop from the clk port's net
set clock_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[scan_source_port $clock_pin] eq "pclk"} {
    puts "Fault: [$inst getName] moves to the clk net"
    $clock_pin connect $clock_net
    break
  }
}

# Tie the first clock gate's test enable to a new net
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    puts "Fault: [$inst getName] loses scan_en"
    [$inst findITerm SE] connect [odb::dbNet_create $block fault_test_enable]
    break
  }
}

write_db $::env(FAULT_OUT)
