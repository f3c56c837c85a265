# Slice partition sign-off configuration
include = "signoff/sgu_slice.limits.toml"
design = "designs/sgu_slice.json"

# The build to judge; a trial build can be named with -D build=...
[vars]
build = "build/slice"

[files]
synth = "$build/results/asap7/sgu_slice/base/1_2_yosys.v"
odb = "$build/results/asap7/sgu_slice/base/6_final.odb"
gds = "$build/results/asap7/sgu_slice/base/6_final.gds"

# Scratchpad banks, with the project's overwriting model
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/sgu_slice_func.sdc", "flow/sdc/sgu_slice_func_signoff.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sgu_slice_shift.sdc"]

# Port budgets of the slice, derived in the specification
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bin_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "bout_*"
modes = ["func"]
output_ns = [0.0, 0.435]

[[timing.port]]
name = "gap_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.435]

# The top's read-port budgets less 40 ps for its port buffers
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.415]

# The top's reset corridor to slice 3
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.350]

# Scan ports stay timed in func mode at half the period, so that the flow repairs shift paths too
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]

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

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the slice's own reset synchronizer"

# The slice driven alone: compaction, pointers, read conflicts and resets
[[extra_bench]]
top = "sgu_slice_tb"
files = ["tb/sgu_ref_model.sv", "tb/slice/sgu_slice_tb.sv"]
plusargs = ["+test=compaction", "+test=pointers", "+test=read_conflict", "+test=reset"]

# The kit's deck measures M4 to M7 spacing by projection and reads no pin shapes, so gaps at end
# edges and corners, and beside pins, go unmeasured: this own deck measures them in every direction
# (make edge-spacing runs it over the whole die as well, and make edge-spacing-fault shows it failing)
[decks]
own = ["signoff/rules/edge_spacing.drc"]
