# Scan flop with an unheld enable

create_clock -name clk -period 943 [get_ports clk]
set_input_delay -clock clk 471 [get_ports {scan_en scan_in[0] data_in}]
set_output_delay -clock clk 471 [get_ports {scan_out[0]}]
