# Top touch-up: the sign-off constraints' minimum input delay back at the inputs that port_hold.tcl raises
#
# The touch-up (flow/common/eco_touch.tcl) judges its hold guard with this file sourced
# (ECO_TOUCH_GUARD_SDC), so that a faster threshold on an input path may use the hold that
# port_hold.tcl asks beyond the constraints, but not the constraints' own. Its hold step then
# sources port_hold.tcl again. The ports and reference are port_hold.tcl's, and the value is the
# functional SDC's minimum input delay at these ports (0 ps).
set port_hold_inputs [get_ports {desc_valid desc_data[*] mreq_ready mret_valid mret_tag[*] mret_data[*]}]
if {[llength $port_hold_inputs] == 0} {
  error "Port hold off: no input port found"
}
set_input_delay {*}[at_mean_arrival clk] -min 0 $port_hold_inputs
puts "Port hold off: [llength $port_hold_inputs] inputs back at the constraints' minimum input delay"
