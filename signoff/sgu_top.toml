# Top level sign-off configuration
include = "signoff/sgu_top.limits.toml"
design = "designs/sgu_top.json"

# The slice's views: those of its final database for sign-off; the early runs on the placed top
# take the implementation views (-D slice_views=build/top/abstract), which have the same abstract
[vars]
slice_views = "build/top/abstract-final"

[files]
synth = "build/top/results/asap7/sgu_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/sgu_top/base/6_final.odb"
gds = "build/top/results/asap7/sgu_top/base/6_final.gds"

# Reorder store and index buffer, with the project's models of the real ports
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Scratchpad banks inside the slices
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Hardened slice
[[macro]]
name = "sgu_slice"
lef = "$slice_views/sgu_slice.lef"
gds = "build/slice/results/asap7/sgu_slice/base/6_final.gds"
lib = { slow = "$slice_views/sgu_slice_ss.lib", typical = "$slice_views/sgu_slice_tt.lib", fast = "$slice_views/sgu_slice_ff.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/sgu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sgu_top_shift.sdc"]

# Scan ports stay timed in func mode at half the period of their chain's clock, so that the flow
# repairs shift paths too. Chain 4 runs on pclk and is written at 2.5 ns, within this entry.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]

# rst_n arrives with the edge of clk, and set_max_delay bounds every path from it. presetn comes
# from the APB side's reset register.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "presetn"
modes = ["func"]
input_ns = [0.0, 0.250]

# Shift mode, half the 10 ns shift period on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; functional mode holds scan_en low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer of its own domain"
