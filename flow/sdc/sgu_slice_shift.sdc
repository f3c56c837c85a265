# Slice scan shift mode

# Shift clock
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high, because every chain shifts in this mode
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains, half the shift period
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, quiet while shifting and held to half the period
set quiet_in [get_ports {bin_* gap_in rd_valid rd_addr[*]}]
set quiet_out [get_ports {bout_* gap_out rd_ready rd_rvalid rd_rdata[*]}]
set_input_delay {*}$outside -max 5000 $quiet_in
set_input_delay {*}$outside -min 0 $quiet_in
set_output_delay {*}$outside -max 5000 $quiet_out
set_output_delay {*}$outside -min 0 $quiet_out

# Reset
# rst_n is held high while a pattern shifts, so its paths to the synchronizer and to the gated
# outputs are not timed in this mode; the functional mode bounds them.
set_case_analysis 1 [get_ports rst_n]
