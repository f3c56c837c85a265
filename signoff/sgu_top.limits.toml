# Salamanca-SGU top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.6

[timing]
max_delay_ns = 0.943

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# descriptor
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# memory request
[[timing.port]]
name = "mreq_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# memory return
[[timing.port]]
name = "mret_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# tensor core read ports
[[timing.port]]
name = "rd*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]

# APB, half the pclk period
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan shift, half the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# sustained rate: lines accepted on the memory return port per 1000 cycles
[[goal]]
figure = "bench_lines_per_kcycle"
min = 990

# outline at RTL freeze: four slices, channels of at most 12 um, the corridor and the top region
[[goal]]
figure = "die_area_um2"
max = 86524
