# Top level sign-off configuration
include = "signoff/sgu_top.limits.toml"
design = "designs/sgu_top.json"

[files]
synth = "build/top/results/asap7/sgu_top/base/1_synth.v"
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
lef = "build/slice/results/asap7/sgu_slice/base/sgu_slice.lef"
gds = "build/slice/results/asap7/sgu_slice/base/6_final.gds"
lib = { slow = "build/slice/views/sgu_slice_slow.lib", typical = "build/slice/views/sgu_slice_typical.lib", fast = "build/slice/views/sgu_slice_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/sgu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sgu_top_shift.sdc"]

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
