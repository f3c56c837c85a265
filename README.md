# Salamanca-SGU

Salamanca-SGU is the sparse tensor gather unit of a GPU shader core. It takes 128-bit descriptors of
block-sparse tiles, fetches their compressed-row index lists, requests the data lines from the L1,
reorders the returns in a 64-slot scoreboard and hands one line a cycle to four identical slices. Each
slice compacts BF16 or FP8 lines (2:4 or zero-group) through a prefix-sum shift network and writes
them into five scratchpad banks that a tensor core reads on its own 512-bit port. It is built in the
ASAP7 PDK for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C: a top level, `sgu_top`, with four hardened
instances of `sgu_slice` and 29 SRAM macros.

![Routed top (top run 21): the top region at the west end, the four slices east of it on the clock corridor, the read ports along the north edge](doc/images/sgu_top_routed.png)

The picture is the flow's final routing picture of top run 21, scaled to 1,600 pixels and 64
colours by `make top-routed-picture`; `doc/images/sgu_slice_routed.png` is slice run 15's, and
`doc/images/sgu_top_placed.png` the placed top of top run 18.

**Status: not signed off.** Both levels route to zero violations and pass sign-off's routing,
DRC and LVS checks, and every sign-off check that fails on the recorded runs stands in
`signoff/pending`; neither level gives SIGNOFF PASS. Slice run 15's sign-off ends SIGNOFF FAIL on
its static drop (0.753% against 0.4%, at the top of the channel between banks 2 and 3) and on the
pending row for its clocks, which now pass and whose row is removed; hold (-10.3 ps at FF) and
slew are open. Top run 21's sign-off ends SIGNOFF FAIL only on the three pending rows that found
nothing to fail (routing, DRC, LVS, removed); hold (-16.1 ps at FF), the context table's clock
branch (port register skew 95.6 ps, clock-pin slew 101.8 ps), 14 slew pins and the slice's level
are open. The RTL is frozen at commit 80408f4, which fixed a fault that a directed testbench run
found after the first freeze (`runs/bench-03-empty-burst.rst`). The figures below come from the
flow of commit 8b94ac0 (slice run 15) and 80408f4 (top run 21, whose tree and routing read slice
run 14's tree database and whose ECO, final stage and sign-off read slice run 15's final views),
recorded in commit 6dee8b1. The committed top flow also moves each clock gate to its registers
before the tree is built (commit 74a62f8); that change was judged on global routes only (top run
22: setup -79.2 ps and hold -9.8 ps there, against -102.4 and -25.7 on top run 21) and has not
been routed or signed off.

## Targets and results

| target | specification | measured | run and commit |
|---|---|---|---|
| Main clock, slice, routed and extracted (sign-off) | 943 ps, slack >= 0 | setup +8.6 ps at SS, met at every corner in both modes; hold -10.3 ps at FF on 12 of 10,564 endpoints, +4.9 at TT, +11.0 at SS | slice run 15, 8b94ac0 |
| Main clock, top, routed and extracted (sign-off) | 943 ps, slack >= 0 | setup +5.4 ps at SS, met at every corner in both modes; hold -16.1 ps at FF on 19 of 15,961 endpoints, -7.6 at TT, -1.7 at SS | top run 21, 80408f4 |
| Sustained rate | >= 990 lines per 1000 cycles | 995 (sign-off's bench figure; `make bench` counts 993) | bench run workload, 80408f4 |
| Return path, reorder read to farthest bank write | <= 12 cycles | 11 (slices 0 to 3: 8, 9, 10, 11) | `make return-path`, 80408f4 |
| Coverage, lines and branches | >= 90% | 100% and 100% at both levels | sign-off's coverage check, 80408f4 |
| Mutants | at least 85% | top 96.7% of all draws (survivor 27) and 95% of control draws (survivor 94), both proved equivalent (`make mutant-proofs`); slice 100% | sign-off's mutant check, 80408f4 |
| Slice utilization (cells and taps over core less macros) | 52% | 51.5% at the floorplan (73.7% counting macros); 57.7% as routed | `make flat`, slice run 15 |
| Channels between slices | <= 12 um | 11.664 um between slices, 11.772 um from the top region to slice 0 | top run 21's floorplan |
| SLVT share | <= 35% of cells | slice 0.46%, top 11.34%, chip 2.28% | `make flat`, slice run 15 and top run 21 |
| Static IR drop, slice share | <= 0.4% | 0.753% (VSS), 0.713% (VDD): open | slice run 15, sign-off |
| Static IR drop, top share | <= 1.6% | 0.911% (VDD), 0.832% (VSS) | top run 21, sign-off |
| Static IR drop, both levels added | <= 2% | 0.753% + 0.911% = 1.664% | `make flat`, slice run 15 and top run 21 |
| Flat timing, both levels, extracted | slack >= 0 | func SS setup -39.2 ps on 106 endpoints (inside slice 0 behind its read-address port); hold -23.5 ps at FF on 105 endpoints in both modes; shift setup met | `make flat`, slice run 15 and top run 21 |
| Clock insertion delay, skew over both levels | <= 600 ps, <= 100 ps | 687.8 ps and 162.0 ps at SS; 530.7 and 114.3 ps at TT; 453.6 and 97.0 ps at FF (top run 14 with slice run 12: 922.2 and 289.3 ps at SS) | `make flat`, slice run 15 and top run 21 |
| Clock-pin slew (TT) | <= 60 ps | slice 30.5 ps; top 101.8 ps on 20 pins of the context table | sign-off, slice run 15 and top run 21 |
| Port register skew | <= 47.2 ps | slice 30.9 ps; top 95.6 ps at SS on 255 of 1,740 port registers | sign-off, slice run 15 and top run 21 |
| Routing, DRC, LVS | no violations | both levels: 0 router violations, sign-off's routing, DRC and LVS checks pass | slice run 15, top run 21 |
| Die | -- | slice 148.176 x 104.0 um (15,410 um2); top 739.692 x 116.972 um (86,523 um2) | both floorplans, unchanged since slice run 4 and top run 14 |
| Scan | every functional flop on a chain | slice 4 chains of 1,237 to 1,238 flops; top 4 clk chains of 1,597 and one pclk chain of 58; the shift simulation of the whole chip passes on the routed netlists (21 chains); the 2 + 10 reset synchronizer flops with an asynchronous reset are off the chains | `make scan-shift`, slice run 15 and top run 21 |
| Reset | no control output unknown after reset | passes (798 cycles after release) | `make reset-sim`, 80408f4 |
| Power at TT on the workload | -- | slice 59.0 mW (45.0 mW of it in the banks' models); top 91.1 mW (80.2 mW in macros) | sign-off, slice run 15 and top run 21 |
| Size | about 110,000 cells, 29 macros | 4 x 36,197 + 29,055 = 173,843 cells placed, 29 macros | slice run 15, top run 21 |

Sign-off's own figures for each run are in `runs/signoff.csv`, and each run's record in `runs/`
(`runs/slice-10-pins-and-tree.rst`, `runs/top-11-route-to-zero.rst`).

## What is closed and what is open

Closed: the specification and its review table, the Murphi models of the scoreboard, the frozen
RTL of both levels, the top-level testbench with its reference model (thirteen runs pass), the
slice's own testbench (four runs), sign-off's mutant and coverage bars at both levels, the
constraints of both modes at both levels, full scan at both levels with its chain checks,
detailed routing at both levels (zero violations), the GDS of both levels with the slices merged,
sign-off's routing, DRC, LVS, crossings, equivalence, gate-level simulation and power checks at
both levels, the top's static drop and the drop of both levels added, the scan shift simulation
of the whole chip on the routed netlists, the SLVT share, the four-state reset simulation, the
bus plan (`doc/bus_plan.rst`) and the hand-off views (`make views`).

Open, each listed in `signoff/pending`:

- Slice: the static drop at the top of the channel between banks 2 and 3 (0.753%), whose rows
  reach only one M5 strap beside five BUFx16f clock buffers; hold -10.3 ps at FF on 12 endpoints;
  238 pins over the slew limit at SS (the worst on a 38-load net in `u_prefix`, routed twice as
  long as the global route's estimate) and scan_out[0] to scan_out[2] without a port buffer.
- Top: hold -16.1 ps at FF on 19 endpoints, mostly from `mret_data` into the capture registers;
  port register skew (95.6 ps) and clock-pin slew (101.8 ps) in the context table, whose clock
  gates stand about 49 um from their trees; 14 pins over the slew limit; and the slice's level.
- The hold ECO with buffers (`SLICE_ECO_HOLD=1`, `TOP_ECO_HOLD=1`) meets hold before routing at
  both levels, but the router stops on a pin beside a new buffer (DRT-1231), so it stays off.
- Both levels: flat timing (func SS setup -39.2 ps, hold -23.5 ps at FF) and insertion and skew
  over both levels at SS (687.8 and 162.0 ps against 600 and 100). The trunk reaches the top's
  root at about 310 ps on the tree stage's estimate against the 290 ps entry budget, and the top's
  own tree takes about 320 ps below it (`doc/specification.rst`, clock plan).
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
| `make slice-eco`, `make top-eco` | the timing ECO on the extracted routed database (threshold swaps, wires kept) |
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
three macros as the kit's empty cells. On top run 21 and slice run 15 the set was built and its
check passed.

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
flow. A clean build also builds the top's tree on the present slice's tree database, while top
run 21's tree read slice run 14's, whose pads differ.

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
