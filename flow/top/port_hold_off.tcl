# Top touch-up guard: the sign-off constraints' minimum input delay back at the inputs that port_hold.tcl raises
#
# No target reads this file. Top run 33's touch-up (commit 6920b30) judged its hold guard with it
# sourced (ECO_TOUCH_GUARD_SDC of flow/common/eco_touch.tcl), so that a faster threshold on an input
# path could use the hold that port_hold.tcl asks beyond the constraints; the touch-up now judges
# hold with port_hold.tcl's input hold. The ports and reference are port_hold.tcl's, and the value
# is the functional SDC's minimum input delay at these ports (0 ps).
set port_hold_inputs [get_ports {desc_valid desc_data[*] mreq_ready mret_valid mret_tag[*] mret_data[*]}]
if {[llength $port_hold_inputs] == 0} {
  error "Port hold off: no input port found"
}
set_input_delay {*}[at_mean_arrival clk] -min 0 $port_hold_inputs
puts "Port hold off: [llength $port_hold_inputs] inputs back at the constraints' minimum input delay"
