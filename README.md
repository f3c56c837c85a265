# Salamanca-SGU

Salamanca-SGU is the sparse tensor gather unit of a GPU shader core. It takes 128-bit descriptors of
block-sparse tiles, fetches their compressed-row index lists, requests the data lines from the L1,
reorders the returns in a 64-slot scoreboard and hands one line a cycle to four identical slices. Each
slice compacts BF16 or FP8 lines (2:4 or zero-group) through a prefix-sum shift network and writes
them into five scratchpad banks that a tensor core reads on its own 512-bit port. It is built in the
ASAP7 PDK for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C: a top level, `sgu_top`, with four hardened
instances of `sgu_slice` and 29 SRAM macros.

![Routed top (top run 29): the top region at the west end, the four slices east of it on the clock corridor, the read ports along the north edge](doc/images/sgu_top_routed.png)

The picture is the flow's final routing picture of top run 29, scaled to 1,600 pixels and 64
colours by `make top-routed-picture`; `doc/images/sgu_slice_routed.png` is slice run 24's, scaled
to 1,200 pixels by `make slice-routed-picture`, and `doc/images/sgu_top_placed.png` the placed
top of top run 18.

**Status: not signed off.** Both levels were built this time from an empty build folder, every
stage from synthesis, on the RTL of commit fee9da1, which registers the APB interface's view of the
main reset once more on `pclk` (`runs/bench-04-apb-reset-split.rst`). Both route to zero violations.
The slice's sign-off (slice run 26) ends SIGNOFF OPEN with 27 checks passed, with the same figures as
slice run 24 to the last digit; its only open check is electrical, 31 pins over the slew limit at SS.
The top's sign-off (top run 29, on slice run 26's views) ends SIGNOFF OPEN with 26 checks passed
(its first recorded run ended FAIL, before the two new rows stood in `signoff/pending`): hold at FF
misses by -10.6 ps on 8 scan shift paths inside `u_scoreboard`'s capture registers, the
static drop on VDD is 1.642% against 1.6%, and levels is open because the slice is OPEN. Both
misses came with the rebuild: the ECO's clock slew stage split a leaf of the capture clock whose
routed net came out 20 ps later than its estimate, and the pad trim sized all 18 register file clock
buffers (12 on top run 28). Setup is met at every corner in both
modes at each level. Flat over both levels, setup misses by -16.5 ps at SS on the slices' chain
ends, hold at FF by -35.4 ps on input ports into the top's registers, the insertion at SS is 608.7
ps and the skew at FF 116.4 ps. The figures below come from slice run 26 (`make slice-final`) and
top run 29 (`make top-final`), both on the flow of commit fee9da1, recorded in `runs/signoff.csv`
(`runs/top-16-apb-fix-clean-build.rst`).

## Targets and results

| target | specification | measured | run and commit |
|---|---|---|---|
| Main clock, slice, routed and extracted (sign-off) | 943 ps, slack >= 0 | setup +4.1 ps at SS, +119.8 at TT, +187.3 at FF; hold +8.8 ps at FF, +17.0 at TT, +23.8 at SS, both modes; every slack item passes (the same as slice run 24) | slice run 26, fee9da1 |
| Main clock, top, routed and extracted (sign-off) | 943 ps, slack >= 0 | setup +6.9 ps at SS (desc_valid to a context's clock gate enable), +148.7 at TT, +216.4 at FF; output setup +21.2 ps at SS (a slice's chain end, scan_out[12]); hold -10.6 ps at FF on 8 scan shift paths in u_scoreboard's capture registers (fails), +0.56 at TT, +7.6 at SS, both modes (top run 28: hold +0.85 ps at FF) | top run 29, fee9da1 |
| Sustained rate | >= 990 lines per 1000 cycles | 995 (sign-off's bench figure; `make bench` counts 993); latency60 1000, held to at least 990 | bench runs workload and latency60, fee9da1 |
| Return path, reorder read to farthest bank write | <= 12 cycles | 11 (slices 0 to 3: 8, 9, 10, 11) | `make return-path`, fee9da1 |
| Coverage, lines and branches | >= 90% | 100% and 100% at both levels | sign-off's coverage check, top run 29 and slice run 26 (RTL fee9da1) |
| Mutants | at least 85% | top 93.3% of all draws (28 of 30 caught; survivors 27 and 30) and 95% of control draws (survivor 94); all three survivors are proved equivalent by `make mutant-proofs`, which sign-off does not count; slice 100% | sign-off's mutant check, top run 29 and slice run 26 (RTL fee9da1) |
| Slice utilization (cells and taps over core less macros) | 52% | 51.5% at the floorplan (73.7% counting macros); 58.9% as routed | `make flat`, slice run 26 |
| Channels between slices | <= 12 um | 11.664 um between slices, 11.772 um from the top region to slice 0 | top run 29's floorplan (unchanged since top run 21) |
| SLVT share | <= 35% of cells | slice 0.44%, top 12.52%, chip 2.45% | `make flat`, slice run 26 and top run 29 |
| Static IR drop, slice share | <= 0.4% | 0.331% (VSS), 0.328% (VDD): passes | slice run 26, sign-off |
| Static IR drop, top share | <= 1.6% | 1.642% (VDD, at the clock buffer of the north-most register file, which the ECO sized with all 18 file buffers; fails; 1.442% on top run 28), 0.833% (VSS) | top run 29, sign-off |
| Static IR drop, both levels added | <= 2% | 0.331% + 1.642% = 1.973% | `make flat`, slice run 26 and top run 29 |
| Flat timing, both levels, extracted | slack >= 0 | func SS setup -16.5 ps on 8 endpoints (the slices' chain ends, scan_out[8] and [12] first); met at TT (+84.0) and FF; hold at FF -35.4 ps on 293 endpoints, input ports into the top's registers (scan_in[1] and mret_data first; top run 28: -15.9 ps on 40), met at SS (+7.6) and TT (+0.56); shift setup met | `make flat`, slice run 26 and top run 29 |
| Clock insertion delay, skew over both levels | <= 600 ps, <= 100 ps | 608.7 and 90.8 ps at SS (insertion fails, at a register file's write clock); 495.0 and 99.4 ps at TT; 438.5 and 116.4 ps at FF (skew fails); top run 28: 599.3 and 95.5 ps at SS, 110.0 ps of skew at FF | `make flat`, slice run 26 and top run 29 |
| Clock-pin slew (TT) | <= 60 ps | slice 34.3 ps; top 56.1 ps, none of 6,457 pins over | sign-off, slice run 26 and top run 29 |
| Port register skew | <= 47.2 ps | slice 46.8 ps at SS; top 41.9 ps; both pass | sign-off, slice run 26 and top run 29 |
| Routing, DRC, LVS | no violations | both levels: 0 router violations, sign-off's routing, DRC and LVS checks pass | slice run 26, top run 29 |
| Die | -- | slice 148.176 x 104.0 um (15,410 um2); top 739.692 x 116.972 um (86,523 um2) | both floorplans, unchanged since slice run 4 and top run 14 |
| Scan | every functional flop on a chain | slice 4 chains of 1,237 to 1,238 flops; top 4 clk chains of 1,597 and one pclk chain of 59; the shift simulation of the whole chip passes on the routed netlists (21 chains); the 2 + 10 reset synchronizer flops with an asynchronous reset are off the chains | `make scan-shift`, slice run 26 and top run 29 |
| Reset | no control output unknown after reset | passes (798 cycles after release) | `make reset-sim`, fee9da1 |
| Power at TT on the workload | -- | slice 59.2 mW; top 328.0 mW with its four slices; the SRAMs' share rests on their typical-only models | sign-off, slice run 26 and top run 29 |
| Size | about 110,000 cells, 29 macros | 4 x 37,001 + 29,605 = 177,609 cells placed, 29 macros | slice run 26, top run 29 (`make flat`) |

Sign-off's own figures for each run are in `runs/signoff.csv`, and each run's record in `runs/`
(`runs/top-16-apb-fix-clean-build.rst` for slice run 26 and top run 29; the slice's flow in
`runs/slice-14-grt-slew-margin.rst`, its later attempts in `runs/slice-15-eco-slew-again.rst`).

## What is closed and what is open

Closed: the specification and its review table, the Murphi models of the scoreboard, the frozen
RTL of both levels, the top-level testbench with its reference model (thirteen runs pass) and the APB interface's own bench (two runs), the
slice's own testbench (four runs), sign-off's mutant and coverage bars at both levels, the
constraints of both modes at both levels, full scan at both levels with its chain checks,
detailed routing at both levels (zero violations), the GDS of both levels with the slices merged,
sign-off's routing, DRC, LVS, crossings, equivalence, gate-level simulation and power checks at
both levels, hold at the slice (the hold ECO with buffers, on by default, routes to zero after
its DRT-1231 restarts), setup at both levels, the top's port register skew, clock-pin slew and
electrical checks (top run 29), the slice's port register skew and clock-pin slew (slice run 26),
the slice's static drop and the drop of both levels added, the scan shift simulation of the whole chip on the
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
- Top slack (top run 29): hold at FF misses by -10.6 ps on 8 scan shift paths in `u_scoreboard`'s
  capture registers, in both modes. The ECO's clock slew stage split a leaf of the capture clock,
  and the hold repair after it met +10.0 ps at FF on the estimate of the split buffer's new net;
  routed, that net clocked the split sinks at 407.0 ps against 329.4 ps at the others. Top run 28
  had closed the top's slack (output setup from -52.7 to +20.5 ps with the pad trim,
  `runs/top-15-clock-pad-trim.rst`); its database was built from older databases, and the build
  from synthesis differs. Attempts on top run 29: a second hold round on the routed database, which
  stopped with EST-0104 at its first resizer call (four times, `runs/top-16-apb-fix-clean-build.rst`),
  and the ECO with a hold margin of 20 ps (top run 30), which once routed gave -60.9 ps of
  hold at FF and -213.5 ps of setup at SS, its rerouted nets long, so it was not kept.
- Top static drop (top run 29): 1.642% on VDD against 1.6%, at the clock buffer of the north-most
  register file; the pad trim sized all 18 file clock buffers to BUFx12f (12 on top run 28, 1.442%).
  Centring them on M5 VDD straps in the second hold round stopped with EST-0104.
- Top levels: the slice's sign-off is OPEN.
- Both levels, flat (top run 29 with slice run 26): setup at SS misses by -16.5 ps on 8 endpoints,
  the slices' chain ends (the top's own sign-off meets them, +21.2 ps, with port budgets counted
  from the top's registers), and hold at FF by -35.4 ps on 293 input-port paths into the top's
  registers; insertion at SS 608.7 ps and skew at FF 116.4 ps. On top run 28 with slice run 24 the
  figures were -16.8 ps, -15.9 ps on 40 paths, 599.3 ps and 110.0 ps, and what follows was found
  on that run. Hold at FF missed on the input ports because the constraints' port budgets
  count from the register whose clock arrival lies nearest the mean at every corner, and flat, with
  the slices' registers among the candidates, that register is clocked at 307.7 ps at FF against
  the mean of 361.3 ps at the top's port registers, since the pad trim left the slices early at FF (top run 27: +2.0 ps);
  a hold margin of 25 ps on the input paths in the top's ECO found no path below it in the top's
  own timing, so it was not kept. The read-address inputs now meet (rd0_addr -24.3 ps on top
  run 27, +6.0 ps now). Attempts: the trunk balanced to the slices' views (top run 23), the slice's
  clock cells kept at their threshold (slice run 23), a what-if of more clock delay ahead of slices
  0 and 1 (not built), the chain ends stitched beside their ports (slice run 25a, stopped), and the
  pad trim (top run 28). Insertion and skew: 110.0 ps of skew at FF against 100; at SS (599.3 and
  95.5 ps) and TT (478.3 and 92.4 ps) both pass (top run 27: 670.6 and 165.4 ps at SS). The pads
  that the trim leaves match the slices to the top at SS, but their delay falls more from SS to FF
  than the trunk's wires do, so slices 1 to 3 come early at FF; a trunk that needs no pads would
  match every corner, and rebuilding it reruns the top from its tree stage.
- Closed on slice run 24: the slice's static drop (0.407% on VSS on slice run 23, 0.331% now): the
  station tiles' root buffers stand on the M5 VSS strap from the tree stage, before any wire is
  routed, where the same move as an ECO (slice runs 20 and 22) had displaced a long net's driver.
  The hold buffers' capacitance miss is gone too: a hold buffer with one far load now stands
  beside that load.
- The ECO stages are committed with the recorded runs' settings: at the slice, the clock
  network's cells kept in the threshold swaps, the repeater stage on, slew repair and strap moves
  off (`SLICE_ECO_SLEW`, `SLICE_ECO_STRAP`), and hold buffers beside their far loads, which is slice run
  24's ECO; at the top, slew repair, split clock leaves and the clock pad trim on, the far-load
  split of the slew stage off (`ECO_SLEW_SPLIT_LENGTH=0`), which is top runs 28 and 29's.
- `make signoff` as one target has not been run on this flow. Its steps were run from an empty
  build folder for slice run 26 and top run 29 (below). No release is marked.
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
| `make check` | the test command that CI runs: sign-off's lock, design, bench, mutant and coverage checks at both levels, the return-path measurement, the slice flow through placement, sign-off's early checks of both levels, and the floorplan and scan target check, side by side in four lanes that share 15 cores (`CI_THREADS=8 make check` takes fewer) |
| `make bench` | fifteen testbench runs on the RTL (Verilator): the twelve of sign-off's bench, `empty_burst`, which repeats the last phase of `back_to_back` alone, and the two runs of the APB interface's own bench (`apb_split`, `apb_reset_sweep`), which place state inside the interface as sign-off's bench must not; then any listed misses, whose failures it reports without failing (`make bench-apb-split-fault` and `make bench-latency60-fault` show the APB runs and latency60 failing on planted faults) |
| `make slice-bench` | the slice's own testbench, four runs with the slice driven alone |
| `make model` | the two Murphi models of the scoreboard, with their planted faults |
| `make return-path` | measures the cycles from each reorder read to its bank write in simulation |
| `make slice-place`, `make top-place` | each level's flow through detailed placement |
| `make slice-cts`, `make top-cts` | each level's clock tree, with setup and hold repaired at SS and FF |
| `make slice-route`, `make top-route` | global and detailed routing, and filler cells |
| `make slice-eco`, `make top-eco` | the timing ECO on the extracted routed database: threshold swaps with the wires kept, then the hold ECO (hold buffers, at the top also slew repair and setup sizing) with only the touched nets routed again, restarted after a DRT-1231 stop (`SLICE_ECO_HOLD=0`, `TOP_ECO_HOLD=0` leave it out) |
| `make slice-eco-hold-route`, `make top-eco-hold-route` | the hold ECO's routing and report alone, from its placed database |
| `make slice-eco-hold`, `make top-eco-hold-repair` | the slice's hold ECO (extraction, repair, routing) from its swapped database; the top's repair session alone |
| `make slice-final`, `make top-final` | each level through the ECO, the final report and GDS |
| `make slice-early`, `make top-early` | sign-off's constraint and tap checks on the placed database or netlist |
| `make signoff` | both levels to GDS, `signoff run` on each, then the checks below |
| `make scan-shift` | shifts a pattern through every scan chain of both levels' final netlists (`make scan-shift-fault` shows it failing) |
| `make reset-sim` | four-state Icarus simulation: no control output unknown after reset (`make reset-sim-fault`) |
| `make flat` | flat timing of both levels on extracted parasitics, clock insertion and skew, IR sum, SLVT share and utilization (`make flat-fault`) |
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
three macros as the kit's empty cells. On top run 29 and slice run 26 the set was built and its
check passed (23 files).

`build/` holds every result and is rebuilt from committed files. The slice's sign-off functional mode reads
the flow's functional SDC and `flow/sdc/sgu_slice_func_signoff.sdc`, which holds `scan_en` at 0; the
flow leaves it free so that it also repairs the shift paths. The top's reads
`flow/sdc/sgu_top_func_signoff.sdc` in the same way; the false path from `scan_en` into the slices'
pins, which would match no path under the case analysis, is set by the flow's floorplan hook
instead of the shared SDC.

Slice run 26 and top run 29 were built from an empty build folder on a 15-core machine, with the
steps of `make signoff` started by hand so that the top could start beside the slice: `make
slice-final` (1 h 58 min to GDS), `make top-place` once the slice's tree database existed and `make
top-final` once its final database did (1 h 31 min more to GDS), each level's `signoff run` with
`--record` (23 min for the slice at 6 jobs, 27 min for the top at 8 jobs beside a trial), then
`make scan-shift`, `make flat`, `make views`, `make reset-sim` and `make return-path`. The slice's
figures equal slice run 24's, whose database had been rebuilt from placement, so the slice's flow
repeats exactly at its fixed thread counts. The top's did not stay at top run 28's, whose routing and
tree came from older databases: hold at FF and the top's static drop fail (see above). `make signoff`
as one target was last run on commit a743fb9, the flow of slice run 12 and top run 14 (414 minutes,
status 1 on the flat timing).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (SRAM, clock-gate and synchronizer wrappers), `top/`, `slice/` |
| `models/` | simulation models of the kit's SRAM macros with their real pins |
| `tb/` | testbench and reference model |
| `model/` | Murphi models of the scoreboard |
| `flow/` | flow settings and Tcl hooks for each level, and the SDC of each level and mode |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, model checking |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/`, `tests/` | the CI sequence, the target check and its test inputs |
