# Salamanca-SGU

Salamanca-SGU is the sparse tensor gather unit of a GPU shader core. It takes 128-bit descriptors of
block-sparse tiles, fetches their compressed-row index lists, requests the data lines from the L1,
reorders the returns in a 64-slot scoreboard and hands one line a cycle to four identical slices. Each
slice compacts BF16 or FP8 lines (2:4 or zero-group) through a prefix-sum shift network and writes
them into five scratchpad banks that a tensor core reads on its own 512-bit port. It is built in the
ASAP7 PDK for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C: a top level, `sgu_top`, with four hardened
instances of `sgu_slice` and 29 SRAM macros.

![Routed top (top run 26): the top region at the west end, the four slices east of it on the clock corridor, the read ports along the north edge](doc/images/sgu_top_routed.png)

The picture is the flow's final routing picture of top run 26, scaled to 1,600 pixels and 64
colours by `make top-routed-picture`; `doc/images/sgu_slice_routed.png` is slice run 23's, scaled
to 1,200 pixels by the command of `make slice-routed-picture`, and `doc/images/sgu_top_placed.png`
the placed top of top run 18.

**Status: not signed off.** Both levels route to zero violations. The top's recorded sign-off
(top run 26) ends SIGNOFF OPEN with 28 checks passed; its only open check is levels, because the
slice's recorded sign-off (slice run 23) is SIGNOFF OPEN with 26 passed. Every check that fails
stands in `signoff/pending`, and neither level gives SIGNOFF PASS. Setup and hold are met at
every corner in both modes at each level. Open at the slice: 258 pins over the slew limit at SS
(and one hold buffer 0.14 fF over its capacitance limit) and the VSS drop (0.407% against 0.4%).
Flat over both levels, setup misses by -21.0 ps at SS inside slice 0, and insertion and skew
miss at SS (666.7 and 161.3 ps against 600 and 100). The RTL is frozen at commit 80408f4,
which fixed a fault that a directed testbench run found after the first freeze
(`runs/bench-03-empty-burst.rst`). The figures below come from slice run 23 (flow commit 15a8485
through routing, 29c6460 for its hold ECO on slice run 18's threshold swaps) and top run 26 (flow
commits 15a8485 to routing and 29c6460 for its ECO; its tree and routing read slice run 15's
final views, its ECO, final stage and sign-off slice run 23's), recorded in the commit that adds
top run 26 to `runs/top-13-slew-and-clock-leaves.rst`. The top was rebuilt from top run 21's
placed database and the slice from slice run 15's: a build from a clean checkout runs every
stage from synthesis and has not been run on this flow.

## Targets and results

| target | specification | measured | run and commit |
|---|---|---|---|
| Main clock, slice, routed and extracted (sign-off) | 943 ps, slack >= 0 | setup +5.5 ps at SS (an input to the station's clock gate), +39.8 at TT, +58.3 at FF; output paths +6.3 ps at SS (rst_n to rd_ready); hold +8.7 ps at FF, +16.3 at TT, +22.0 at SS, both modes; every slack item passes | slice run 23, 29c6460 |
| Main clock, top, routed and extracted (sign-off) | 943 ps, slack >= 0 | setup +10.6 ps at SS, +155.7 at TT, +201.1 at FF; hold +2.0 ps at FF, +15.0 at TT, +9.8 at SS; every slack item passes in both modes | top run 26, 29c6460 |
| Sustained rate | >= 990 lines per 1000 cycles | 995 (sign-off's bench figure; `make bench` counts 993) | bench run workload, 80408f4 |
| Return path, reorder read to farthest bank write | <= 12 cycles | 11 (slices 0 to 3: 8, 9, 10, 11) | `make return-path`, 80408f4 |
| Coverage, lines and branches | >= 90% | 100% and 100% at both levels | sign-off's coverage check, top run 26 and slice run 23 (RTL 80408f4) |
| Mutants | at least 85% | top 93.3% of all draws (28 of 30 caught; survivors 27 and 30) and 95% of control draws (survivor 94); all three survivors are proved equivalent by `make mutant-proofs`, which sign-off does not count; slice 100% | sign-off's mutant check, top run 26 and slice run 23 (RTL 80408f4) |
| Slice utilization (cells and taps over core less macros) | 52% | 51.5% at the floorplan (73.7% counting macros); 57.8% as routed | `make flat`, slice run 23 |
| Channels between slices | <= 12 um | 11.664 um between slices, 11.772 um from the top region to slice 0 | top run 26's floorplan (unchanged since top run 21) |
| SLVT share | <= 35% of cells | slice 0.47%, top 11.34%, chip 2.29% | `make flat`, slice run 23 and top run 26 |
| Static IR drop, slice share | <= 0.4% | 0.407% (VSS, at a station tile's root buffer): open; 0.344% (VDD) | slice run 23, sign-off |
| Static IR drop, top share | <= 1.6% | 0.912% (VDD), 0.833% (VSS) | top run 26, sign-off |
| Static IR drop, both levels added | <= 2% | 0.407% + 0.912% = 1.319% | `make flat`, slice run 23 and top run 26 |
| Flat timing, both levels, extracted | slack >= 0 | func SS setup -21.0 ps on 79 endpoints (inside slice 0 behind its read-address port, -2.0 ps in slice 1; top run 25 with slice run 17: -15.9 ps on 12); hold met at every corner in both modes (+1.8 ps at FF); shift setup met | `make flat`, slice run 23 and top run 26 |
| Clock insertion delay, skew over both levels | <= 600 ps, <= 100 ps | 666.7 ps and 161.3 ps at SS; 504.4 and 102.4 ps at TT; 425.8 and 84.9 ps at FF (top run 25 with slice run 17: 661.6 and 177.3 ps at SS) | `make flat`, slice run 23 and top run 26 |
| Clock-pin slew (TT) | <= 60 ps | slice 30.6 ps; top 56.6 ps, none of 6,456 pins over (top run 23: 66.5 ps on 10 pins) | sign-off, slice run 23 and top run 26 |
| Port register skew | <= 47.2 ps | slice 35.3 ps at SS (slice run 17: 54.1 ps); top 37.5 ps, passes | sign-off, slice run 23 and top run 26 |
| Routing, DRC, LVS | no violations | both levels: 0 router violations, sign-off's routing, DRC and LVS checks pass | slice run 23, top run 26 |
| Die | -- | slice 148.176 x 104.0 um (15,410 um2); top 739.692 x 116.972 um (86,523 um2) | both floorplans, unchanged since slice run 4 and top run 14 |
| Scan | every functional flop on a chain | slice 4 chains of 1,237 to 1,238 flops; top 4 clk chains of 1,597 and one pclk chain of 58; the shift simulation of the whole chip passes on the routed netlists (21 chains); the 2 + 10 reset synchronizer flops with an asynchronous reset are off the chains | `make scan-shift`, slice run 23 and top run 26 |
| Reset | no control output unknown after reset | passes (798 cycles after release) | `make reset-sim`, 80408f4 |
| Power at TT on the workload | -- | slice 58.9 mW; top 91.0 mW alone, 326.7 mW with its four slices; the SRAMs' share rests on their typical-only models | sign-off, slice run 23 and top run 26 |
| Size | about 110,000 cells, 29 macros | 4 x 36,349 + 29,217 = 174,613 cells placed, 29 macros | slice run 23, top run 26 (`make flat`) |

Sign-off's own figures for each run are in `runs/signoff.csv`, and each run's record in `runs/`
(`runs/slice-13-slew-sizing-detours.rst`, `runs/top-13-slew-and-clock-leaves.rst`).

## What is closed and what is open

Closed: the specification and its review table, the Murphi models of the scoreboard, the frozen
RTL of both levels, the top-level testbench with its reference model (thirteen runs pass), the
slice's own testbench (four runs), sign-off's mutant and coverage bars at both levels, the
constraints of both modes at both levels, full scan at both levels with its chain checks,
detailed routing at both levels (zero violations), the GDS of both levels with the slices merged,
sign-off's routing, DRC, LVS, crossings, equivalence, gate-level simulation and power checks at
both levels, hold at both levels and flat (the hold ECO with buffers, now on by default, routes
to zero after its DRT-1231 restarts), setup at both levels, the top's port register skew,
clock-pin slew and electrical checks (top run 26), the slice's port register skew (slice run 23),
the top's
static drop and the drop of both levels added, the scan shift simulation of the whole chip on the
routed netlists, the SLVT share, the four-state reset simulation, the bus plan
(`doc/bus_plan.rst`) and the hand-off views (`make views`).

Open, each listed in `signoff/pending`, with the attempts made on each:

- Slice electrical: 258 pins over the slew limit at SS on slice run 23 (the worst, 618.9 ps, on
  a 38-load net in `u_prefix`; 89 are `bout_data` ports, a 143 um feedthrough from port buffers
  at the west edge) and one hold buffer 0.14 fF over its capacitance limit. Three attempts
  missed: `repair_design` in the ECO (slice run 15's trial: 163 pins left, 35 ps of setup lost), a
  fanout limit on the global routes (1,278 pins on the estimate), and slew repair net by net at
  each driver (slice run 21: the long nets it touched were rerouted with detours, bout_data[328]
  from 335 to 1,052 ps, setup -168.5 ps). What limits it: each ECO routes what it touches again
  among the kept wires, and long wires come out longer; repeaters on the long nets have to be
  placed before routing, which reruns the slice from placement and is not built.
- Slice IR: the VSS drop of 0.407% (against 0.4%) at a station tile's root buffer midway between
  two M5 VSS straps in the west column. The bank clock buffers on the straps (slice run 15)
  removed the earlier peak of 0.75%; moving the tile roots onto a strap (slice runs 20 and 22)
  displaced a long net's driver in the same row and cost 53 ps of setup, so that stage is off and
  its effect on the drop is not measured. A denser VSS strap pattern over the west column needs a
  new grid and a rerun from the floorplan, not built.
- Top: the slice's level only (the slice's sign-off is OPEN). The top's clock-pin slew took three
  attempts: clock gates at their registers before the tree (top run 23: 66.5 ps, from 101.8),
  leaf buffers sized up (top run 24: 74.1 ps, the sized nets rerouted longer), and leaf nets split
  in two (top runs 25 and 26: 56.8 and 56.6 ps, passing).
- Both levels: flat setup at SS (-21.0 ps on 79 endpoints inside slice 0 behind its read-address
  port, where slice 0's registers see the clock before the top's input reference) and
  insertion and skew at SS (666.7 and 161.3 ps against 600 and 100; at TT the skew, 102.4
  ps). The trunk and the slices' trees are those of top run 23 and slice run 17; rebuilding them
  reruns both levels from the tree stage, which this flow has not done since.
- Closed on slice run 23: the output path rst_n to rd_rvalid (-0.1 ps on slice run 17; a
  repeater halfway on its 96 um wire, +6.3 ps), after setup sizing had made it -9.2 ps (slice run
  18), and the slice's port register skew (54.1 ps on slice run 17, from clock cells swapped to
  SLVT; 35.3 ps with the clock network's cells kept).
- The ECO stages are committed with the recorded runs' settings: at the slice, the clock
  network's cells kept in the threshold swaps, the repeater stage on, slew repair and strap moves
  off (`SLICE_ECO_SLEW`, `SLICE_ECO_STRAP`), which is slice run 23's ECO; at the top, slew repair
  and split clock leaves on, which is top run 26's.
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
| `make bench` | the thirteen testbench runs on the RTL (Verilator): the twelve of sign-off's bench and `empty_burst`, which repeats the last phase of `back_to_back` alone; then any listed misses, whose failures it reports without failing |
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
three macros as the kit's empty cells. On top run 26 and slice run 23 the set was built and its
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
