# Salamanca-SGU

Salamanca-SGU is the sparse tensor gather unit of a GPU shader core. It takes 128-bit descriptors of
block-sparse tiles, fetches their compressed-row index lists, requests the data lines from the L1,
reorders the returns in a 64-slot scoreboard and hands one line a cycle to four identical slices. Each
slice compacts BF16 or FP8 lines (2:4 or zero-group) through a prefix-sum shift network and writes
them into five scratchpad banks that a tensor core reads on its own 512-bit port. It is built in the
ASAP7 PDK for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C: a top level, `sgu_top`, with four hardened
instances of `sgu_slice` and 29 SRAM macros.

![Routed top (top run 28): the top region at the west end, the four slices east of it on the clock corridor, the read ports along the north edge](doc/images/sgu_top_routed.png)

The picture is the flow's final routing picture of top run 28, scaled to 1,600 pixels and 64
colours by `make top-routed-picture`; `doc/images/sgu_slice_routed.png` is slice run 24's, scaled
to 1,200 pixels by `make slice-routed-picture`, and `doc/images/sgu_top_placed.png` the placed
top of top run 18.

**Status: not signed off.** Both levels route to zero violations. The slice's recorded sign-off
(slice run 24) ends SIGNOFF OPEN with 27 checks passed; its only open check is electrical, 31 pins
over the slew limit at SS (258 on slice run 23). The top's recorded sign-off (top run 28, on slice
run 24's views) ends SIGNOFF OPEN with 28 passed; its only open check is levels, because the slice
is OPEN. Top run 28's ECO took 7 of the 20 delay buffers out of the slices' clock taps on the
extracted trunk and sped up the register files' clocks, which closed the top's output setup on the
slices' chain ends (-52.7 ps on top run 27, +20.5 ps now). Every check that fails stands in
`signoff/pending`. Setup and hold are met at every corner in both modes at each level. Flat over
both levels, setup misses by -16.8 ps at SS on the four slices' chain ends (the slice's
clock-to-scan_out[3] arc still carries two global-route repeaters), hold misses at FF by -15.9 ps
on input ports into the top's registers, whose flat reference moved with the slices' clocks, and
the skew at FF is 110.0 ps against 100 (insertion and skew now pass at SS and TT: 599.3 and 95.5
ps at SS). The RTL is frozen at commit 80408f4, which fixed a fault that a directed testbench run
found after the first freeze (`runs/bench-03-empty-burst.rst`). The figures below come from slice
run 24 (flow commit 0401979, rebuilt from placement: `runs/slice-14-grt-slew-margin.rst`) and top
run 28 (flow commits 15a8485 to routing, as top run 26, and 84c6740 for its ECO and final stage on
slice run 24's views: `runs/top-15-clock-pad-trim.rst`), recorded in commit 84c6740. The top was
rebuilt from top run 21's placed database, and its tree and routing read slice run 15's final
views; a build from a clean checkout runs every stage from synthesis and has not been run on this
flow.

## Targets and results

| target | specification | measured | run and commit |
|---|---|---|---|
| Main clock, slice, routed and extracted (sign-off) | 943 ps, slack >= 0 | setup +4.6 ps at SS (an input to the station's clock gate), +119.8 at TT, +187.3 at FF; output paths +4.1 ps at SS (rst_n to rd_ready); hold +8.8 ps at FF, +17.0 at TT, +23.8 at SS, both modes; every slack item passes | slice run 24, 0401979 |
| Main clock, top, routed and extracted (sign-off) | 943 ps, slack >= 0 | setup +2.1 ps at SS (the enable of u_staging's clock gate), +156.6 at TT, +225.7 at FF; output setup +20.5 ps at SS (a slice's chain end, scan_out[12]); hold +0.85 ps at FF, +15.0 at TT, +25.4 at SS, both modes; every slack item passes (top run 27: output setup -52.7 ps) | top run 28, 84c6740 |
| Sustained rate | >= 990 lines per 1000 cycles | 995 (sign-off's bench figure; `make bench` counts 993) | bench run workload, 80408f4 |
| Return path, reorder read to farthest bank write | <= 12 cycles | 11 (slices 0 to 3: 8, 9, 10, 11) | `make return-path`, 80408f4 |
| Coverage, lines and branches | >= 90% | 100% and 100% at both levels | sign-off's coverage check, top run 28 and slice run 24 (RTL 80408f4) |
| Mutants | at least 85% | top 93.3% of all draws (28 of 30 caught; survivors 27 and 30) and 95% of control draws (survivor 94); all three survivors are proved equivalent by `make mutant-proofs`, which sign-off does not count; slice 100% | sign-off's mutant check, top run 28 and slice run 24 (RTL 80408f4) |
| Slice utilization (cells and taps over core less macros) | 52% | 51.5% at the floorplan (73.7% counting macros); 58.9% as routed | `make flat`, slice run 24 |
| Channels between slices | <= 12 um | 11.664 um between slices, 11.772 um from the top region to slice 0 | top run 28's floorplan (unchanged since top run 21) |
| SLVT share | <= 35% of cells | slice 0.44%, top 11.30%, chip 2.23% | `make flat`, slice run 24 and top run 28 |
| Static IR drop, slice share | <= 0.4% | 0.331% (VSS), 0.328% (VDD): passes (slice run 23: 0.407% on VSS) | slice run 24, sign-off |
| Static IR drop, top share | <= 1.6% | 1.442% (VDD, at a register file's clock buffer that the ECO sized; 0.912% on top run 27), 0.833% (VSS) | top run 28, sign-off |
| Static IR drop, both levels added | <= 2% | 0.331% + 1.442% = 1.773% | `make flat`, slice run 24 and top run 28 |
| Flat timing, both levels, extracted | slack >= 0 | func SS setup -16.8 ps on 4 endpoints (the four slices' chain ends, scan_out[12], [8], [16], [20]); the read-address inputs now meet (rd0_addr +6.0 ps, -24.3 on top run 27); met at TT (+86.7) and FF (+144.9); hold at FF -15.9 ps on 40 input-port paths into the top's registers (top run 27: +2.0 ps), met at SS and TT; shift met | `make flat`, slice run 24 and top run 28 |
| Clock insertion delay, skew over both levels | <= 600 ps, <= 100 ps | 599.3 and 95.5 ps at SS; 478.3 and 92.4 ps at TT; 423.9 and 110.0 ps at FF (top run 27: 670.6 and 165.4 ps at SS) | `make flat`, slice run 24 and top run 28 |
| Clock-pin slew (TT) | <= 60 ps | slice 34.3 ps; top 57.8 ps, none of 6,456 pins over | sign-off, slice run 24 and top run 28 |
| Port register skew | <= 47.2 ps | slice 46.8 ps at SS (slice run 23: 35.3 ps); top 37.7 ps; both pass | sign-off, slice run 24 and top run 28 |
| Routing, DRC, LVS | no violations | both levels: 0 router violations, sign-off's routing, DRC and LVS checks pass | slice run 24, top run 28 |
| Die | -- | slice 148.176 x 104.0 um (15,410 um2); top 739.692 x 116.972 um (86,523 um2) | both floorplans, unchanged since slice run 4 and top run 14 |
| Scan | every functional flop on a chain | slice 4 chains of 1,237 to 1,238 flops; top 4 clk chains of 1,597 and one pclk chain of 58; the shift simulation of the whole chip passes on the routed netlists (21 chains); the 2 + 10 reset synchronizer flops with an asynchronous reset are off the chains | `make scan-shift`, slice run 24 and top run 28 |
| Reset | no control output unknown after reset | passes (798 cycles after release) | `make reset-sim`, 80408f4 |
| Power at TT on the workload | -- | slice 59.2 mW; top 327.8 mW with its four slices; the SRAMs' share rests on their typical-only models | sign-off, slice run 24 and top run 28 |
| Size | about 110,000 cells, 29 macros | 4 x 37,001 + 29,212 = 177,216 cells placed, 29 macros | slice run 24, top run 28 (`make flat`) |

Sign-off's own figures for each run are in `runs/signoff.csv`, and each run's record in `runs/`
(`runs/slice-14-grt-slew-margin.rst`, `runs/top-15-clock-pad-trim.rst`; the slice's later attempts in
`runs/slice-15-eco-slew-again.rst`).

## What is closed and what is open

Closed: the specification and its review table, the Murphi models of the scoreboard, the frozen
RTL of both levels, the top-level testbench with its reference model (thirteen runs pass) and the APB interface's own bench (two runs), the
slice's own testbench (four runs), sign-off's mutant and coverage bars at both levels, the
constraints of both modes at both levels, full scan at both levels with its chain checks,
detailed routing at both levels (zero violations), the GDS of both levels with the slices merged,
sign-off's routing, DRC, LVS, crossings, equivalence, gate-level simulation and power checks at
both levels, hold at both levels (the hold ECO with buffers, now on by default, routes to zero
after its DRT-1231 restarts; flat, hold misses at FF on input ports, see below), setup at both
levels, the top's slack, port register skew, clock-pin slew and electrical checks (top run 28),
the slice's port register skew and clock-pin slew (slice run 24), the static drop of each level
and the drop of both levels added, the scan shift simulation of the whole chip on the
routed netlists, the SLVT share, the four-state reset simulation, the bus plan
(`doc/bus_plan.rst`) and the hand-off views (`make views`).

Open, each listed in `signoff/pending`, with the attempts made on each:

- Slice electrical: 31 pins over the slew limit at SS on slice run 24 (14 at TT and FF; 258 at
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
- Closed on top run 28: the top's slack. Output setup at SS had missed by -52.7 ps on the chain
  ends of slices 3 and 2 (top run 27); the ECO now takes the surplus delay buffers out of the
  slices' clock taps on the extracted trunk (`flow/top/eco_clock_pads.tcl`), and the same outputs
  pass by +20.5 ps (`runs/top-15-clock-pad-trim.rst`). Stitching each slice chain's last flop
  beside its port (slice run 25a) was tried as well and stopped at the global route.
- Top levels: the slice's sign-off is OPEN.
- Both levels, flat: setup at SS misses by -16.8 ps on the four slices' chain ends (the top's own
  sign-off meets them, +20.5 ps, with port budgets counted from the top's registers), and hold at
  FF by -15.9 ps on 40 input-port paths into the top's registers: the constraints' port budgets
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
  split of the slew stage off (`ECO_SLEW_SPLIT_LENGTH=0`), which is top run 28's.
- `make signoff` from a clean checkout has not been run on this flow; its last run was on commit
  a743fb9 (below). No release is marked.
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
three macros as the kit's empty cells. On top run 28 and slice run 24 the set was built and its
check passed (23 files).

`build/` holds every result and is rebuilt from committed files. The slice's sign-off functional mode reads
the flow's functional SDC and `flow/sdc/sgu_slice_func_signoff.sdc`, which holds `scan_en` at 0; the
flow leaves it free so that it also repairs the shift paths. The top's reads
`flow/sdc/sgu_top_func_signoff.sdc` in the same way; the false path from `scan_en` into the slices'
pins, which would match no path under the case analysis, is set by the flow's floorplan hook
instead of the shared SDC.

`make signoff` was run once from a clean checkout of commit a743fb9 (the flow of slice run 12 and
top run 14), beside other runs on a 15-core machine. The slice reached GDS in 2 h 49 min and its
sign-off took 18 min more; it ended SIGNOFF OPEN with 24 checks passed, as slice run 12 did, and its
record check found every figure within 2% of `runs/signoff.csv` (its lock check was not
applicable in that folder, which has no locked limits beside it). The top reached GDS at 4 h 46 min from the start (its first routing
iteration again left 20,541 violations, and its ECO again gave -25.54 ps of setup and -85.06 ps of
hold, as top run 14) and its sign-off ended SIGNOFF OPEN with 20 checks passed (the lock check not
applicable, the record check open under the pending row of that commit). The scan shift, reset
simulation and return path passed and the flat timing failed, as on the recorded runs. The whole
target took 414 minutes and exited with status 1, since the flat timing fails. It has not been run on the present
flow. A clean build also builds the top's placement on the present slice's tree database and its
tree on the present slice's routed database, while top run 23's placement read slice run 14's tree
database and its tree slice run 15's routed one.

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
