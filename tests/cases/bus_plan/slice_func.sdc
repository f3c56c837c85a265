# Slice budgets for the bus plan case

create_clock -name clk -period 943 [get_ports clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Bus
set bus_in [get_ports {bin_*}]
set_input_delay {*}$outside -max 500 $bus_in
set_input_delay {*}$outside -min 0 $bus_in
set_output_delay {*}$outside -max 435 [get_ports {bout_*}]
set_output_delay {*}$outside -min 0 [get_ports {bout_*}]
set_input_delay {*}$outside -max 500 [get_ports gap_in]
set_output_delay {*}$outside -max 435 [get_ports gap_out]

# Read port
set read_in [get_ports {rd_valid rd_addr[*]}]
set read_out [get_ports {rd_ready rd_rvalid rd_rdata[*]}]
set_input_delay {*}$outside -max 370 $read_in
set_output_delay {*}$outside -max 415 $read_out

# Scan and reset
set scan_ports_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 471 $scan_ports_in
set_output_delay {*}$outside -max 471 [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 350 [get_ports rst_n]
