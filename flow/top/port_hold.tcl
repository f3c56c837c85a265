# Top repair sessions: the hold that flat timing asks at the inputs captured by the top's registers
#
# Port budgets count from the mean clock arrival at the registers. At the top alone that mean is the
# top's own registers'; flat, the slices' 19,804 registers join it, and at the fast corner their
# trees (LVT buffers, against the top's SLVT) come earlier than the top's. On top run 31 with slice
# run 26, flat at FF, the mean over both levels came 31.6 ps before the top's own (357.6 against
# 389.2 ps), and the input paths into u_contexts and u_scoreboard.captured_data that held with
# +10.2 ps at the top alone missed by -17.9 ps (291 endpoints). The hold ECO's repair therefore asks
# TOP_INPUT_HOLD_OFFSET ps more hold at these inputs than the constraints do: their minimum input
# delay is set that far below the constraints' zero, at the same reference. Sign-off reads the
# constraints alone. The read ports' inputs are left out, since they end in the slices, whose
# registers the early mean does not make late.
# The whole 28 ps cannot be given: the same capture registers of u_scoreboard.captured_data have
# about 22 ps of setup at SS (top run 31), and a delay cell takes about 1.6 times as long at SS as at
# FF. A trial of 25 ps in the tree stage's repair put two HB4 delay cells on mret_data[412], and
# the stage ended at -33.8 ps of setup at SS, against -21.2 ps without it.
# Sourced in the ECO's repair session after the functional constraints (ECO_SDC_REPAIR).
if {![info exists ::env(TOP_INPUT_HOLD_OFFSET)]} {
  error "Port hold: TOP_INPUT_HOLD_OFFSET is not set"
}
set port_hold_inputs [get_ports {desc_valid desc_data[*] mreq_ready mret_valid mret_tag[*] mret_data[*]}]
if {[llength $port_hold_inputs] == 0} {
  error "Port hold: no input port found"
}
set_input_delay {*}[at_mean_arrival clk] -min [expr {-1.0 * $::env(TOP_INPUT_HOLD_OFFSET)}] $port_hold_inputs
puts "Port hold: [llength $port_hold_inputs] inputs ask $::env(TOP_INPUT_HOLD_OFFSET) ps more hold"
