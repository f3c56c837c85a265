# Slice functional mode

# Main clock
set clk_period 943
create_clock -name clk -period $clk_period [get_ports clk]
set setup_uncertainty 28
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on the scratchpads, because their Liberty view is typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Slew limit
# The cells' outputs carry Liberty's 4 ns default, so every pin is held to the inputs' 320 ps;
# otherwise repair leaves nets that are too slow for the cells they drive.
set_max_transition 320 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Bus in from the west neighbour
set bus_in [get_ports {bin_*}]
set_input_delay {*}$outside -max 500 $bus_in
set_input_delay {*}$outside -min 0 $bus_in

# Bus out to the east neighbour
set bus_out [get_ports {bout_*}]
set_output_delay {*}$outside -max 435 $bus_out
set_output_delay {*}$outside -min 0 $bus_out

# Gap request, east to west
set_input_delay {*}$outside -max 500 [get_ports gap_in]
set_input_delay {*}$outside -min 0 [get_ports gap_in]
set_output_delay {*}$outside -max 435 [get_ports gap_out]
set_output_delay {*}$outside -min 0 [get_ports gap_out]

# Read port
# The top's read-port budgets are 330 ps in and 375 ps out at its own ports. Each side here takes
# 40 ps more, which the top keeps for its port buffer and the short wire down to the slice pin.
set read_in [get_ports {rd_valid rd_addr[*]}]
set read_out [get_ports {rd_ready rd_rvalid rd_rdata[*]}]
set_input_delay {*}$outside -max 370 $read_in
set_input_delay {*}$outside -min 0 $read_in
set_output_delay {*}$outside -max 415 $read_out
set_output_delay {*}$outside -min 0 $read_out

# Scan ports, half the period
# scan_en stays free in this mode, so that the flow also times and repairs the shift paths.
set scan_ports_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 471 $scan_ports_in
set_input_delay {*}$outside -min 0 $scan_ports_in
set_output_delay {*}$outside -max 471 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# rst_n crosses the top's corridor from the west edge to every slice, about 650 um to slice 3, which
# takes the top 350 ps with repeaters. The bounds below count from there.
set_input_delay {*}$outside -max 350 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set reset_clear [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"] -filter "name == RESETN"]

# rst_n is asserted asynchronously and released through the reset synchronizer, so its way to the
# synchronizer's clear pins needs only a bound of one period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_clear
# The synchronizer retimes the release, so the clear pins have no hold check against rst_n
set_false_path -hold -from [get_ports rst_n] -to $reset_clear

# The raw rst_n also gates rd_ready and rd_rvalid, so that no handshake completes on the first edge of
# a reset. The top times this path as a clocked one, from its reset register to the read port's
# registers, so it stays timed here by the input and output budgets, which leave 150 ps inside the
# slice. A set_max_delay -ignore_clock_latency would count the reference register's latency into the
# arrival but not into the required time, and miss by that latency once the tree is built.
# Hold stays timed on both port-to-port paths as well (both minimum budgets are 0): with hold cut on
# every path from rst_n, sign-off reads rst_n as an asynchronous input whose paths are unbounded.
