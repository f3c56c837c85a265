# Top level sign-off configuration
include = "signoff/sgu_top.limits.toml"
design = "designs/sgu_top.json"

# The slice's views: those of its final database for sign-off; the early runs on the placed top
# take the implementation views (-D slice_views=build/top/abstract), which have the same abstract
[vars]
slice_views = "build/top/abstract-final"
build = "build/top"

[files]
synth = "$build/results/asap7/sgu_top/base/1_2_yosys.v"
odb = "$build/results/asap7/sgu_top/base/6_final.odb"
gds = "$build/results/asap7/sgu_top/base/6_final.gds"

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
sdc = ["flow/sdc/sgu_top_func.sdc", "flow/sdc/sgu_top_func_signoff.sdc"]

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
# from the APB side's reset register and counts from pclk's mean arrival like the other APB inputs,
# because it also gates apb_ready, a clocked path beside its bound to the synchronizer.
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

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_enable", "apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "the interface takes each access in its setup phase, so the enable phase is never sampled; the registers are at most seven bits wide, so write data above bit 6 is not stored"

# Descriptor bits above its last field
[[allow]]
what = "unread_input"
names = ["desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "the descriptor's fields end at bit 121 (the context table stores bits 121 to 0), so bits 127 to 122 carry no field"

# Resets
# The slices take the raw reset and synchronize it inside, which their own sign-off checks
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
modes = ["func"]
reason = "each slice releases rst_n through its own reset synchronizer, and gates its read-port outputs with the raw reset; both are checked at the slice's level"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer of its own domain"

# APB access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.access_request", "u_registers.access_ack"]
modes = ["func"]
reason = "four-phase handshake: the request and its acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_addr", "u_apb.access_write", "u_apb.access_wdata"]
modes = ["func"]
reason = "the access is held from before the request rises until its acknowledge is seen, and the registers take it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.access_rdata", "u_registers.access_error"]
modes = ["func"]
reason = "read data and error flag are loaded only when an access is performed, before its acknowledge rises, and held until the next access is performed, through a main reset too; the interface takes them only on the synchronized acknowledge"

# Main domain's reset into the APB side
[[crossing]]
scheme = "reset"
from = ["u_main_reset_sync.sync_rst_n"]
to = ["u_apb.u_main_reset_capture.*"]
modes = ["func"]
reason = "the main domain's synchronized reset clears the two stages of a reset synchronizer on pclk and is released through them; the APB state machine decides only on that synchronizer's output registered once more on pclk, so both the assertion and the release reach it on pclk edges"

# The kit's deck measures M4 to M7 spacing by projection and reads no pin shapes, so gaps at end
# edges and corners, and beside pins, go unmeasured: this own deck measures them in every direction
# (make edge-spacing runs it over the whole die as well, and make edge-spacing-fault shows it failing)
[decks]
own = ["signoff/rules/edge_spacing.drc"]
