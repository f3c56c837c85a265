# Slice clock tree, after the tree is built

# Propagate the built tree's clock
set ::clock_tree_built 1
source $::env(SLICE_FUNC_SDC)
estimate_parasitics -placement

# Pad the early tiles and banks to the latest tile's arrival at the slow corner
# Each pad drives one buffer's input, so a BUFx4 serves.
set ::clock_taps [clock_drop_tile_buffers $::clock_taps]

# Supply drop: centre the station tiles' root buffers on the nearest M5 VSS strap
# Slice runs 17 and 23 peaked at 0.406% and 0.407% on VSS, against 0.4%, at the root buffer of the
# station's tile west0 (a BUFx16f), midway between the M5 VSS straps at x 5.916 and 11.316 um. The
# ECO that moved these roots on the routed database (slice runs 20 and 22) displaced a long net's
# driver beside them; here the cells round them are legalized before any wire is routed. The roots
# stay locked through this stage's legalizations.
set ::env(ECO_STRAP_CELLS) {clkbuf_0_clknet_tile_u_station_*}
set ::env(ECO_STRAP_NET) VSS
set ::env(ECO_STRAP_LAYER) M5
set ::env(ECO_STRAP_WINDOW) 2
source [file dirname [info script]]/../common/eco_strap_move.tcl
if {[llength [get_cells -quiet $::env(ECO_STRAP_CELLS)]] == 0} { error "Clock trunk: no station tile root buffer found" }
foreach inst $::eco_strap_moved { $inst setPlacementStatus LOCKED }

clock_balance $::clock_taps BUFx4_ASAP7_75t_L
global_connect
detailed_placement

# Port budgets count from the padded tree's mean arrival: read the constraints again
source $::env(SLICE_FUNC_SDC)
estimate_parasitics -placement

# Leave scan_en out of setup repair in this mode
# The functional mode keeps scan_en free only so that the shift paths get hold repair. It is held at 0
# while the clock runs at speed and switches only in shift mode, whose own constraints time it at 10 ns.
set_false_path -setup -from [get_ports scan_en]

# Repair setup and hold on the built tree, at both corners, and legalize
# The scan paths, flop to neighbouring flop, need hold buffers wherever the gated trees' arrivals
# differ, which takes more than the default budget of buffers (a fifth of the instances).
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
foreach inst $::eco_strap_moved { $inst setPlacementStatus PLACED }
estimate_parasitics -placement

# Report the tree and the timing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $::env(REPORTS_DIR)/4_slice_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $::env(REPORTS_DIR)/4_slice_hold.rpt
global_connect
