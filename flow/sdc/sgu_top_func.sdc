# sgu_top functional mode

set_units -time ps -capacitance fF

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file macros have only a typical view, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Descriptor
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 380 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -max 380 [get_ports {desc_ready desc_done}]
set_output_delay {*}$outside -min 0 [get_ports {desc_ready desc_done}]

# Memory request
set_input_delay {*}$outside -max 425 [get_ports mreq_ready]
set_input_delay {*}$outside -min 0 [get_ports mreq_ready]
set_output_delay {*}$outside -max 425 [get_ports {mreq_valid mreq_addr[*] mreq_tag[*]}]
set_output_delay {*}$outside -min 0 [get_ports {mreq_valid mreq_addr[*] mreq_tag[*]}]

# Memory return
set_input_delay {*}$outside -max 470 [get_ports {mret_valid mret_tag[*] mret_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {mret_valid mret_tag[*] mret_data[*]}]
set_output_delay {*}$outside -max 470 [get_ports mret_ready]
set_output_delay {*}$outside -min 0 [get_ports mret_ready]

# Tensor core read ports
set_input_delay {*}$outside -max 330 [get_ports {rd*_valid rd*_addr[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rd*_valid rd*_addr[*]}]
set_output_delay {*}$outside -max 375 [get_ports {rd*_ready rd*_rvalid rd*_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rd*_ready rd*_rvalid rd*_rdata[*]}]

# APB, half the pclk period
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 2500 [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_output_delay {*}$outside -max 2500 [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$outside -min 0 [get_ports {apb_rdata[*] apb_ready apb_slverr}]

# Scan ports, half the period of their chain's clock: chain 4 is on pclk, the rest on clk
set outside [at_mean_arrival clk]
set clk_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}]
set_input_delay {*}$outside -max 471 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 471 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[4]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[4]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[4]}]

# Clock domain crossings
# The APB request and the main domain's acknowledge each pass a two-flop synchronizer,
# and the address, write data and read data beside them are held stable for the whole
# four-phase handshake. A bound of one clk period keeps every bit of that data ahead of
# its synchronized request, and hold does not apply across asynchronous clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
# rst_n gets a zero input delay from the edge of clk, not from the tree's mean arrival. Every path
# from it ends in a set_max_delay -ignore_clock_latency below, which would otherwise lose the tree's
# latency (about 700 ps) from its bound once the clocks are propagated.
set_input_delay -clock clk 0 [get_ports rst_n]

# presetn comes from the APB side's reset register and counts from pclk's mean arrival, as the other
# APB inputs do, because its gate on apb_ready is an ordinary pclk path. pclk's tree is short (about
# 50 ps at SS), so most of the 943 ps bound to the synchronizer inside remains.
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 250 [get_ports presetn]
set_input_delay {*}$outside -min 0 [get_ports presetn]

# The raw rst_n also gates the main domain's handshake outputs (inside the slices for the read
# ports), so that no handshake completes on the first edge of a reset. The assertion is
# asynchronous, so the gate is bounded by the period less the setup uncertainty, with the output
# budget still applying at the port, and has no hold check against rst_n.
set main_gated [get_ports {desc_ready mret_ready mreq_valid rd*_ready rd*_rvalid}]
set_max_delay 915 -ignore_clock_latency -from [get_ports rst_n] -to $main_gated
set_false_path -hold -from [get_ports rst_n] -to $main_gated

# rst_n is asserted asynchronously at the reset synchronizers of the top and of every
# slice, and released through them. A bound of one clk period makes the assertion reach
# every synchronizer within a cycle. The release is timed from the synchronizers'
# outputs, so the assertion path has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports rst_n] -to [all_registers -async_pins]

# The slices synchronize rst_n inside, behind their own reset pins. The exceptions name the
# slice pins with -through, which holds both here, where the slice is a block and its pin ends the
# path, and in flat timing, where the pin is hierarchical and the path ends inside the slice.
set_max_delay 943 -ignore_clock_latency -through [get_pins {u_slice*/rst_n}]
set_false_path -hold -through [get_pins {u_slice*/rst_n}]

# presetn is asserted asynchronously at the APB domain's synchronizer and released
# through it, so it gets the same bound as rst_n.
set_max_delay 943 -ignore_clock_latency -from [get_ports presetn] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports presetn] -to [all_registers -async_pins]
