# Salamanca-SGU

Salamanca-SGU is the sparse tensor gather unit of a GPU shader core. It takes 128-bit descriptors of
block-sparse tiles, fetches their compressed-row index lists, requests the data lines from the L1,
reorders the returns in a 64-slot scoreboard and hands one line a cycle to four identical slices. Each
slice compacts BF16 or FP8 lines (2:4 or zero-group) through a prefix-sum shift network and writes
them into five scratchpad banks that a tensor core reads on its own 512-bit port. It is built in the
ASAP7 PDK for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C: a top level, `sgu_top`, with four hardened
instances of `sgu_slice` and 29 SRAM macros.

![Routed top (top run 34): the top region at the west end, the four slices east of it on the clock corridor, the read ports along the north edge](doc/images/sgu_top_routed.png)

The picture is the flow's final routing picture of top run 34, scaled to 1,600 pixels and 64
colours by `make top-routed-picture`; `doc/images/sgu_slice_routed.png` is slice run 24's, scaled
to 1,200 pixels by `make slice-routed-picture`, `doc/images/sgu_top_placed.png` the placed
top of top run 18, and `doc/images/sgu_top_clock_pin.png` top run 34's south-east corner, where
`clk` enters on M5 between the supply straps (`make top-clock-pin-picture`).

**Status: not signed off.** The top is laid out on the RTL of commit 11d69c9, which keeps the
registers' access error flag through a main reset as it keeps the read data. Its tree stage sizes
the tree's slow nodes, builds the register files' clock buffers on the M5 VDD straps, gives a
register that hangs far from an inner tree node a buffer of its own, and hangs a node's far loads
on a buffer of their own (`flow/top/clock_tree_groups.tcl`); its hold ECO asks more hold at the
inputs that the top's registers capture, for the mean over both levels that flat timing counts
from, and the threshold touch-up after it judges hold with that input hold too. A routing repair
stage then routes again a net that sign-off's routing check found too close to a supply via
(`runs/top-20-clock-tree-groups.rst`). `clk` stands on the nearest M5 track clear of the supply
straps at the south edge, and an own deck measures M4 to M7 spacing in every direction over the
whole GDS of both levels. Both levels route to zero violations. The slice (slice run 26) is signed
off on the same GDS: SIGNOFF OPEN with 27 checks passed, its only open check electrical, 31 pins
over the slew limit at SS. The top's sign-off (top run 34, on slice run 26's views) ends SIGNOFF
OPEN with 28 checks passed: setup and hold are met at every corner in both modes (setup
+8.6 ps at SS, hold +9.8 ps at FF), every clock pin is within 45.5 ps of slew at TT, the
static drop is 0.859% on VDD and 0.833% on VSS, and the one open check is levels, because the
slice is OPEN. Flat over both levels the clock insertion and skew are within their limits at every
corner (592.2 ps and 93.2 ps at SS, 92.9 ps of skew at TT, 97.6 ps at FF); hold at FF misses by
-6.8 ps on input ports into the top's registers and setup by -19.5 ps at SS on the slices' chain
ends. The slice's figures come from slice run 26 as built by `make slice-final` on commit
7480ff3, whose hold ECO script the final commit keeps (its result equals slice run 26's first
build byte for byte), and the top's from top run 34 (`make top-final` on commit b006884), both recorded
in `runs/signoff.csv`.

## Targets and results

| target | specification | measured | run and commit |
|---|---|---|---|
| Main clock, slice, routed and extracted (sign-off) | 943 ps, slack >= 0 | setup +4.1 ps at SS, +119.8 at TT, +187.3 at FF; hold +8.8 ps at FF, +17.0 at TT, +23.8 at SS, both modes; every slack item passes (the same as slice run 24) | slice run 26, fee9da1 |
| Main clock, top, routed and extracted (sign-off) | 943 ps, slack >= 0 | setup +8.6 ps at SS (mreq_ready to u_scoreboard.issued[54]), +135.1 at TT, +190.9 at FF; output setup +15.2 ps at SS (a slice's chain end, scan_out[8]); hold +9.8 ps at FF, +17.1 at TT, +28.8 at SS, both modes | top run 34, 11d69c9 |
| Sustained rate | >= 990 lines per 1000 cycles | 995 (sign-off's bench figure; `make bench` counts 993); latency60 1000, held to at least 990 | bench runs workload and latency60, 11d69c9 |
| Return path, reorder read to farthest bank write | <= 12 cycles | 11 (slices 0 to 3: 8, 9, 10, 11) | `make return-path`, 11d69c9 |
| Coverage, lines and branches | >= 90% | 100% and 100% at both levels | sign-off's coverage check, top run 34 (RTL 11d69c9) and slice run 26 |
| Mutants | at least 85% | top 93.3% of all draws (28 of 30 caught; survivors 27 and 30) and 95% of control draws (survivor 94); all three survivors are proved equivalent by `make mutant-proofs`, which sign-off does not count; slice 100% | sign-off's mutant check, top run 34 (RTL 11d69c9) and slice run 26 |
| Slice utilization (cells and taps over core less macros) | 52% | 51.5% at the floorplan (73.7% counting macros); 58.9% as routed | `make flat`, slice run 26 |
| Channels between slices | <= 12 um | 11.664 um between slices, 11.772 um from the top region to slice 0 | top run 34's floorplan (unchanged since top run 21) |
| SLVT share | <= 35% of cells | slice 0.44%, top 12.89%, chip 2.46% | `make flat`, slice run 26 and top run 34 |
| Static IR drop, slice share | <= 0.4% | 0.331% (VSS), 0.328% (VDD): passes | slice run 26, sign-off |
| Static IR drop, top share | <= 1.6% | 0.859% (VDD, at a register file), 0.833% (VSS): passes | top run 34, sign-off |
| Static IR drop, both levels added | <= 2% | 0.331% + 0.859% = 1.190% | `make flat`, slice run 26 and top run 34 |
| Flat timing, both levels, extracted | slack >= 0 | func SS setup -19.5 ps on 4 endpoints (the slices' chain ends, scan_out[12] first, and rd2_addr[8] into slice 2's banks; top run 33: -13.1 ps on 4); met at TT and FF; hold at FF -6.8 ps on 101 endpoints, input ports into the top's registers (mret_data[217] into u_scoreboard.captured_data[217] first; within the figure listed before, -15.9 ps), met at SS and TT; shift setup met | `make flat`, slice run 26 and top run 34 |
| Clock insertion delay, skew over both levels | <= 600 ps, <= 100 ps | 592.2 and 93.2 ps at SS, 469.2 and 92.9 ps at TT, 403.7 and 97.6 ps at FF: all pass | `make flat`, slice run 26 and top run 34 |
| Clock-pin slew (TT) | <= 60 ps | slice 34.3 ps; top 45.5 ps; both pass | sign-off, slice run 26 and top run 34 |
| Port register skew | <= 47.2 ps | slice 46.8 ps at SS; top 22.2 ps at SS; both pass | sign-off, slice run 26 and top run 34 |
| Routing, DRC, LVS | no violations | both levels: 0 router violations, sign-off's routing, DRC and LVS checks pass; the own deck `signoff/rules/edge_spacing.drc` (M4 to M7 spacing in every direction, pin shapes included) finds no marker over the whole GDS of either level, while sign-off reads the kit's deck on sampled windows only (the top: 178 of 888); on the top after the routing repair stage, which routes again one net that sign-off found too close to a supply via | slice run 26, top run 34 |
| Die | -- | slice 148.176 x 104.0 um (15,410 um2); top 739.692 x 116.972 um (86,523 um2) | both floorplans, unchanged since slice run 4 and top run 14 |
| Scan | every functional flop on a chain | slice 4 chains of 1,237 to 1,238 flops; top 4 clk chains of 1,597 and one pclk chain of 59; the shift simulation of the whole chip passes on the routed netlists (21 chains); the 2 + 10 reset synchronizer flops with an asynchronous reset are off the chains | `make scan-shift`, slice run 26 and top run 34 |
| Reset | no control output unknown after reset | passes (798 cycles after release) | `make reset-sim`, 11d69c9 |
| Power at TT on the workload | -- | slice 59.2 mW; top 327.5 mW with its four slices; the SRAMs' share rests on their typical-only models | sign-off, slice run 26 and top run 34 |
| Size | about 110,000 cells, 29 macros | 4 x 37,001 + 28,727 = 176,731 cells placed, 29 macros | slice run 26, top run 34 (`make flat`) |

Sign-off's own figures for each run are in `runs/signoff.csv`, and each run's record in `runs/`
(`runs/top-20-clock-tree-groups.rst` for top run 34, `runs/top-19-clock-pin-clearance.rst` for top run 33, `runs/top-16-apb-fix-clean-build.rst` for slice run 26; the slice's flow in
`runs/slice-14-grt-slew-margin.rst`, its later attempts in `runs/slice-15-eco-slew-again.rst`).

## What is closed and what is open

Closed: the specification and its review table, the Murphi models of the scoreboard, the frozen
RTL of both levels, the top-level testbench with its reference model (thirteen runs pass) and the APB interface's own bench (three runs), the
slice's own testbench (four runs), sign-off's mutant and coverage bars at both levels, the
constraints of both modes at both levels, full scan at both levels with its chain checks,
detailed routing at both levels (zero violations), the GDS of both levels with the slices merged,
sign-off's routing, DRC, LVS, crossings, equivalence, gate-level simulation and power checks at
both levels, setup and hold at both levels (the hold ECO with buffers, on by default, routes to
zero, after DRT-1231 restarts where they come), the top's port register skew, electrical checks and
static drop and clock-pin slew (top run 34), the clock insertion and skew over both levels at every corner (top run 34), the slice's port register skew and clock-pin slew (slice run 26), the
slice's static drop and the drop of both levels added, the scan shift simulation of the whole chip on the
routed netlists, the SLVT share, the four-state reset simulation, the bus plan
(`doc/bus_plan.rst`) and the hand-off views (`make views`).

Open, each listed in `signoff/pending`, with the attempts made on each:

- Slice electrical: 31 pins over the slew limit at SS on slice runs 24 and 26 (14 at TT and FF; 258 at
  SS on slice run 23). The worst are the inputs of two hold buffers at bank 1's write data (528
  and 495 ps), the 11 loads of a BUFx12 in `u_writer` over 39 fF of routed wire, nine `bout_data`
  ports and `scan_out[3]`. Three attempts: `repair_design` in the ECO (slice run 15's trial: 163
  pins left, 35 ps of setup lost), slew repair at each driver in the ECO (slice run 21: the long
  nets it touched were rerouted with detours, setup -168.5 ps; slice run 24c: it stopped with
  EST-0104), and slew repair with a 40% margin and repeaters on the global routes before detailed
  routing (slice run 24, now in the flow: 258 pins down to 31); a fourth, the ECO's slew stage
  again with its EST-0104 stop cured, far loads split off and a second pass after the hold repair
  (slice run 25b: no miss on the estimate, but 14 pins and setup -119.9 ps at SS once routed, so
  not kept: `runs/slice-15-eco-slew-again.rst`). What limits it: nets whose routed wire comes out
  over 1.67 times their global route, which the ECO then routes again among the kept wires.
- Top levels: the slice's sign-off is OPEN.
- Both levels, flat (top run 34 with slice run 26): setup at SS misses by -19.5 ps on 4
  endpoints, the slices' chain ends and one read-port address into slice 2's banks (the top's own
  sign-off meets them, with port budgets counted from the top's registers; top run 33: -13.1 ps on
  4); hold at FF by -6.8 ps on 101 input-port paths into the top's registers (top run 33:
  -21.2 ps on 212; within the figure listed before this layout, -15.9 ps). The slices come early
  at FF: their trees are LVT and the pads on their taps are cells, while the top's tree is SLVT
  with long wires, so the slices' delay falls more from SS to FF, and matched at SS by the ECO's
  pad trim they are earlier than the top's registers at FF. Hold at FF misses on the input ports
  because the constraints' port budgets count from the register whose clock arrival lies nearest
  the mean, and flat the slices' registers are in that mean. The hold ECO asks 10 ps more hold at
  these inputs and the touch-up keeps it. Matching every corner needs the slices' trees and the
  trunk's taps to scale alike, which reruns the slice. Earlier attempts: the trunk balanced to the
  slices' views (top run 23), the slice's clock cells kept at their threshold (slice run 23), a
  what-if of more clock delay ahead of slices 0 and 1 (not built), the chain ends stitched beside
  their ports (slice run 25a, stopped), the pad trim (top run 28), pads in LVT and RVT (top run
  28's trial), and top runs 32 to 34's input hold, touch-up and tree changes.
- Closed on top run 34: the clock insertion and skew over both levels, which top run 33 missed
  at SS and TT (609.3 and 102.3 ps, 116.2 ps) and took to 134.7 ps at FF. The tree stage now hangs
  a node's far loads on a buffer of their own standing among them (`flow/top/clock_tree_groups.tcl`):
  top run 33's latest sinks were the register tree's far loads, whose clock came over long wires
  from their nodes, and a wire's delay falls less from SS to FF than a buffer's. Flat, the latest
  sink is now a slice's at SS and TT and the top's `u_scoreboard.g_slot[6]` at FF.
- Closed on top run 32: the top's clock-pin slew. The tree builder had hung one register
  (`u_release.bus_valid`) straight on a second-level node of the register tree, 108 um from that
  node's buffer, and it stood at 137.7 ps at TT on top run 31; the tree stage now gives a
  register farther than 60 um from such a node a buffer of its own before any wire is routed, and
  the top's worst clock pin is at 54.6 ps (45.5 ps on top run 34). Closed on top run 31 and kept:
  the top's hold at FF and its static drop. The tree stage sizes every tree node
  whose loads see more than 60 ps at the slow corner on its estimate (the register tree's
  second-level nodes among them), and builds the register files' clock buffers as BUFx12f centred
  on the nearest M5 VDD strap, before any wire is routed.
- Closed on slice run 24: the slice's static drop (0.407% on VSS on slice run 23, 0.331% now): the
  station tiles' root buffers stand on the M5 VSS strap from the tree stage, before any wire is
  routed, where the same move as an ECO (slice runs 20 and 22) had displaced a long net's driver.
  The hold buffers' capacitance miss is gone too: a hold buffer with one far load now stands
  beside that load.
- The ECO stages are committed with the recorded runs' settings: at the slice, the clock
  network's cells kept in the threshold swaps, the repeater stage on, slew repair and strap moves
  off (`SLICE_ECO_SLEW`, `SLICE_ECO_STRAP`), and hold buffers beside their far loads, which is slice run
  24's ECO; at the top, slew repair, split clock leaves and the clock pad trim on, the far-load
  split of the slew stage and the clock stage's buffer for a few slow sinks off
  (`ECO_SLEW_SPLIT_LENGTH=0`, `TOP_ECO_CLOCK_ISOLATE=0`), the hold repair asking 10 ps more hold at
  the inputs that the top's registers capture (`flow/top/port_hold.tcl`), the threshold
  touch-up after it (`make top-eco-touch`, its hold guard judged with that input hold), and the
  routing repair stage (`make top-route-repair`, `flow/top/route_repair.txt`), which is top run
  34's. `flow/top/port_hold_off.tcl`, which put the touch-up's hold guard back on the sign-off
  constraints, ran on top run 33 (commit 6920b30) and no target reads it now. The pad trim's sizing of the
  register files' clock buffers (`flow/top/eco_clock_pads.tcl`) finds them built as BUFx12f since
  commit c1b7981 and sizes none; it last sized them on top run 29 (commit fcb36d7). The clock slew
  stage's split and its buffer for a few slow sinks found nothing to do on top runs 32 and 33, whose tree
  stage gives a far register a buffer of its own; they last acted on top run 31 (commit a332c66).
- A weakness in the hold ECO, found on top run 32 and left as it is, since mending it changes the
  recorded runs' ECO: its last step, a delay cell for each endpoint that the repair left under
  its margin (`flow/common/eco_hold.tcl`), selects the endpoints with `-slack_max` given in
  seconds while the session's time unit is the picosecond, so it takes only endpoints under 0 ps,
  not under the margin of 10 ps. On top run 34 it took none (the repair left no endpoint under
  0 ps), and the touch-up's hold step (`make top-eco-touch`) brought 2 of the 6 endpoints under
  10 ps (with the raised input hold) to 10 ps.
- The top's stage stamps hash the slice's SPEF, whose first lines carry the date it was written:
  running the slice's ECO again with an equal result makes the top's flow run again from its tree
  stage. For top run 34 the slice's SPEF with slice run 26's date was put back after its ECO ran
  again (the file is otherwise equal byte for byte). The stamps also hold the work folder's path
  in the ECO's settings, so a top built in another folder (`TOP_WORK=`) runs its ECO again when
  moved into `build/top`.
- `make signoff` as one target has not been run on this flow. Its steps were run by hand for slice
  run 26 and top run 34 (below). No release is marked.
- Size is about 58% over the 110,000-cell estimate; `doc/specification.rst` gives the counts by
  unit. The locked `cells` limits (48,000 for the slice and 28,000 for the top) are twice the
  specification's estimates of 24,000 and 14,000 and are left as locked.

## Using the repository

You need the tools installed on the project's machines: OpenROAD and OpenROAD-flow-scripts (in
`$FLOW_HOME`), the ASAP7 platform that ships with it, Yosys with its built-in slang front end,
Verilator, KLayout, and the `signoff` command, which is the project's sign-off. The Murphi models also
need the Debian package `rumur`, and `make slice-routed-picture` needs ImageMagick's `convert`.

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: sign-off's lock, design, bench, mutant and coverage checks at both levels, the return-path measurement, the planted faults of the bench's reset check and of the edge spacing check (`make bench-return-ready-fault`, `make edge-spacing-fault`), the slice flow through placement, sign-off's early checks of both levels, and the floorplan and scan target check, side by side in four lanes that share 15 cores (`CI_THREADS=8 make check` takes fewer) |
| `make bench` | sixteen testbench runs on the RTL (Verilator): the twelve of sign-off's bench, `empty_burst`, which repeats the last phase of `back_to_back` alone, and the three runs of the APB interface's own bench (`apb_split`, `apb_reset_sweep`, `apb_error_reset`), which place state inside the interface or reset it at chosen edges, as sign-off's bench must not; then any listed misses, whose failures it reports without failing (`make bench-apb-split-fault`, `make bench-apb-error-fault` and `make bench-latency60-fault` show the APB runs and latency60 failing on planted faults, and `make bench-return-ready-fault` shows `reset_main` failing when `mret_ready` rises with the raw `rst_n`, two edges before the top leaves reset) |
| `make slice-bench` | the slice's own testbench, four runs with the slice driven alone |
| `make model` | the two Murphi models of the scoreboard, with their planted faults |
| `make return-path` | measures the cycles from each reorder read to its bank write in simulation |
| `make slice-place`, `make top-place` | each level's flow through detailed placement |
| `make slice-cts`, `make top-cts` | each level's clock tree, with setup and hold repaired at SS and FF |
| `make slice-route`, `make top-route` | global and detailed routing, and filler cells |
| `make slice-eco`, `make top-eco` | the timing ECO on the extracted routed database: threshold swaps with the wires kept, then the hold ECO (hold buffers, at the top also slew repair and setup sizing) with only the touched nets routed again, restarted after a DRT-1231 stop (`SLICE_ECO_HOLD=0`, `TOP_ECO_HOLD=0` leave it out) |
| `make top-eco-touch` | the top's threshold touch-up on the hold ECO's routed database: faster thresholds on setup paths under 5 ps at SS, slower ones on hold paths under 10 ps, no cell moved and no wire changed (`TOP_ECO_TOUCH=0` leaves it out) |
| `make top-route-repair` | the top's routing repair after the touch-up: each net in `flow/top/route_repair.txt` routed again with a box blocked on one layer, where sign-off's routing check found a fault beside a supply via that the router's own check passed (`TOP_ROUTE_REPAIR=` leaves it out) |
| `make slice-eco-hold-route`, `make top-eco-hold-route` | the hold ECO's routing and report alone, from its placed database |
| `make slice-eco-hold`, `make top-eco-hold-repair` | the slice's hold ECO (extraction, repair, routing) from its swapped database; the top's repair session alone |
| `make slice-final`, `make top-final` | each level through the ECO (at the top also the touch-up and the routing repair), the final report and GDS |
| `make slice-early`, `make top-early` | sign-off's constraint and tap checks on the placed database or netlist |
| `make signoff` | both levels to GDS, `signoff run` on each, then the checks below |
| `make scan-shift` | shifts a pattern through every scan chain of both levels' final netlists (`make scan-shift-fault` shows it failing) |
| `make reset-sim` | four-state Icarus simulation: no control output unknown after reset (`make reset-sim-fault`) |
| `make flat` | flat timing of both levels on extracted parasitics, clock insertion and skew, IR sum, SLVT share and utilization (`make flat-fault`) |
| `make edge-spacing` | the own deck `signoff/rules/edge_spacing.drc` over every shape of both levels' final GDS: M4 to M7 spacing measured in every direction, end edges, corners and pin shapes included, which the kit's projection checks leave out; sign-off's drc check runs the same deck as an own deck, also over the whole layout, while it reads the kit's deck on sampled windows of a large die (`make edge-spacing-fault` shows it failing on the layouts of `tests/cases/drc/edge_spacing_cases.py`) |
| `make views` | the hand-off views of both levels in `build/views`, listed in its `MANIFEST` (`make views-fault` shows its checks failing) |
| `make bus-plan` | the bus plan's tables (`doc/bus_plan_tables.rst`) from both sign-off runs, the flat sessions and the return path (`make bus-plan-fault`) |
| `make mutant-proofs` | the sby proofs that the surviving mutant draws change no output (`MUTANT_PROOF_FAULT=1` shows them failing) |

## Hand-off views

`make views` (and `make signoff`) collects the hand-off set in `build/views`:

| view | file | made by | corner |
|---|---|---|---|
| GDS of the top with the four slices merged | `sgu_top.gds` | `make top-final` | all |
| LEF abstracts | `sgu_top.lef`, `sgu_slice.lef` | `make views`, `make top-final-views` | all |
| Liberty, one session a corner, estimates | `sgu_top_{ss,tt,ff}.lib`, `sgu_slice_{ss,tt,ff}.lib` | `make views`, `make top-final-views` | SS, TT, FF |
| gate-level netlists | `sgu_top.v`, `sgu_slice.v` | each level's sign-off run | all |
| SPEF | `sgu_{top,slice}_{ss,tt,ff}.spef` | each level's sign-off run | SS, TT, FF |
| SDC by mode | `sgu_{top,slice}_{func,func_signoff,shift}.sdc` | committed in `flow/sdc` | all |

Every Liberty view rests on the typical-only models of `fakeregfile_64x64`, `fakeregfile_128x64`
and `fakeram_256x128`, so every timing figure through them is an estimate; the GDS holds those
three macros as the kit's empty cells. On top run 34 and slice run 26 the set was built and its
check passed (23 files).

`build/` holds every result and is rebuilt from committed files. The slice's sign-off functional mode reads
the flow's functional SDC and `flow/sdc/sgu_slice_func_signoff.sdc`, which holds `scan_en` at 0; the
flow leaves it free so that it also repairs the shift paths. The top's reads
`flow/sdc/sgu_top_func_signoff.sdc` in the same way; the false path from `scan_en` into the slices'
pins, which would match no path under the case analysis, is set by the flow's floorplan hook
instead of the shared SDC.

Slice run 26 and top run 33 were built from an empty build folder on a 15-core machine (`make
slice-final`, about 1 h 55 min to GDS). For top run 34 the slice's ECO ran again with the final
commit's hold ECO script (commit 7480ff3's flow, about 50 minutes) and gave slice run 26 byte for
byte; its `signoff run --record` (33 min at 4 jobs) left `runs/signoff.csv` unchanged. The top
kept top run 33's placement and ran `make top-final` from the tree stage (14 min for the tree
stage, 8 for global routing, 18 for detailed routing, about 35 for the ECO, 5 for the touch-up,
about 20 for the routing repair and 6 for the final report and GDS), first in a work folder of its
own and then again in the build folder from the ECO on, which gave the same databases byte for
byte; the touch-up, routing repair and final stages then ran on commit b006884
(`runs/top-20-clock-tree-groups.rst`). Then the top's `signoff run` with `--record`, `make flat`,
`make scan-shift`, `make views` and `make bus-plan`; `make reset-sim` and `make return-path` run
on the RTL, unchanged since 11d69c9. The flow repeats exactly at its fixed thread counts. `make
signoff` as one target was last run on commit a743fb9, the flow of slice run 12 and top run 14
(414 minutes, status 1 on the flat timing).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (SRAM, clock-gate and synchronizer wrappers), `top/`, `slice/` |
| `models/` | simulation models of the kit's SRAM macros with their real pins |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the scoreboard |
| `flow/` | flow settings and Tcl hooks for each level, and the SDC of each level and mode |
| `signoff/` | sign-off configurations, the locked limits, the pending list and the own deck (`rules/`) |
| `doc/` | specification, interface, integration notes, design review, model checking |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/`, `tests/` | the CI sequence, the target check and its test inputs |
