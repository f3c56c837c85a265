# Top global placement hook

# Buffer the reset corridor
# The raw rst_n runs from the west edge along the corridor to the four slices, about 600 um to
# slice 3, and reaches their gated read-port outputs within one cycle only through evenly spaced
# repeaters. A chain of buffers is laid in the corridor under the slices, one below each slice's
# rst_n pin and one midway to the next, about 80 um apart; the top's own loads stay on the port's net.
# At that spacing most of a stage's delay is the buffer's own, so the buffers are SLVT. The buffers
# are marked don't-touch, which the database keeps for the later stages.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sgu_slice"} continue
    set box [[$inst findITerm rst_n] getBBox]
    lappend slice_pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] [$inst getName]/rst_n]
}
if {[llength $slice_pins] != 4} { error "expected four slice rst_n pins, found [llength $slice_pins]" }
set slice_pins [lsort -real -index 0 $slice_pins]
set corridor_y [expr {[lindex $slice_pins 0 1] - 3.0}]

# List the stops west to east, midway from the port and then at each slice pin
set stops {}
set previous_x $port_x
foreach pin $slice_pins {
    lassign $pin x pin_y name
    lappend stops [list [expr {($previous_x + $x) / 2.0}] {}]
    lappend stops [list $x $name]
    set previous_x $x
}

# Insert the buffers from the east end back, each driving its slice pin and the next buffer
set index [llength $stops]
set next {}
set chain {}
foreach stop [lreverse $stops] {
    lassign $stop x tap
    incr index -1
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins [concat $next $tap]] \
        -location [list $x $corridor_y] -buffer_name reset_corridor_$index]
    lappend chain $buffer
    set next [get_full_name $buffer]/A
}
puts [format "Reset corridor: %d buffers from x %.1f to %.1f um at y %.1f um" \
    [llength $stops] [lindex $stops 0 0] [lindex $stops end 0] $corridor_y]

# Stitch the scan chains on the placed flops, each in its own clock domain
source [file dirname [info script]]/../common/scan_stitch_domains.tcl
scan_stitch_domains $::env(TOP_SCAN_CHAINS)

# Drive scan_en through a tree of its own
# Its functional budget of half a period leaves about 380 ps to reach some 6,500 scan flops and
# clock gates, which the placement's repair did not meet with its chains of buffers.
scan_fanout_tree scan_en 32 BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
scan_check_domains $::env(TOP_SCAN_CHAINS)
global_connect

# Keep the repairs off the reset corridor: repair_timing removed four of its eight buffers on top
# run 12 (two at the tree stage, two on the global routes), and rst_n then reached rd3_rvalid 99 ps
# late. The mark goes on last, once the chain is built (no buffer can be put before a marked one)
# and its supplies are connected (global_connect skips a marked instance). The westmost buffer, on
# the port's own net, stays unmarked, so that the port can still be buffered.
foreach buffer [lrange $chain 0 end-1] { set_dont_touch $buffer }
