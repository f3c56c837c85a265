# sgu_top scan shift mode

set_units -time ps -capacitance fF

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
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

# Scan enable is held high for the whole shift, so every scan flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Functional ports, quiet while shifting and held to half the period
set outside [at_mean_arrival clk]
set quiet_in [get_ports {desc_valid desc_data[*] mreq_ready mret_valid mret_tag[*] mret_data[*] rd*_valid rd*_addr[*]}]
set quiet_out [get_ports {desc_ready desc_done mreq_valid mreq_addr[*] mreq_tag[*] mret_ready rd*_ready rd*_rvalid rd*_rdata[*]}]
set_input_delay {*}$outside -max 5000 $quiet_in
set_input_delay {*}$outside -min 0 $quiet_in
set_output_delay {*}$outside -max 5000 $quiet_out
set_output_delay {*}$outside -min 0 $quiet_out

# APB, quiet while shifting
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 5000 [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$outside -min 0 [get_ports {apb_rdata[*] apb_ready apb_slverr}]

# Scan chains, half the shift period: chain 4 and its ports are on pclk, the rest on clk
set outside [at_mean_arrival clk]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}]
set_input_delay {*}$outside -max 5000 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 5000 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[4]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[4]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[4]}]

# Clock domain crossings
# Both clocks run at the shift period here but come from separate sources, so they stay
# asynchronous. The APB request and the main domain's acknowledge each pass a two-flop
# synchronizer, and the address, write data and read data beside them are held stable for the whole
# four-phase handshake. A bound of one clk period keeps every bit of that data ahead of
# its synchronized request, and hold does not apply across asynchronous clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
# rst_n and presetn are held high while a pattern shifts, so their paths to the synchronizers and
# to the gated handshake outputs are not timed in this mode; the functional mode bounds them.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]
