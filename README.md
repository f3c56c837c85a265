# Salamanca-SGU

Salamanca-SGU is the sparse tensor gather unit of a GPU shader core. It takes 128-bit descriptors of
block-sparse tiles, fetches their compressed-row index lists, requests the data lines from the L1,
reorders the returns in a 64-slot scoreboard and hands one line a cycle to four identical slices. Each
slice compacts BF16 or FP8 lines (2:4 or zero-group) through a prefix-sum shift network and writes
them into five scratchpad banks that a tensor core reads on its own 512-bit port. It is built in the
ASAP7 PDK for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C: a top level, `sgu_top`, with four hardened
instances of `sgu_slice` and 29 SRAM macros.

![Placed top level (top run 18): the top region at the west end with the reorder store in pairs along its south and north edges, four slices east of it on the clock corridor](doc/images/sgu_top_placed.png)

![Routed slice (slice run 11, which slice run 12 repeats): the five banks along the north edge, the station and pipeline column at the west](doc/images/sgu_slice_routed.png)

![Routed top (top run 18): the top region at the west end routes clean; its 100 violations sit at the slices' bus pins](doc/images/sgu_top_routed.png)

The slice picture is the flow's own final routing picture of slice run 11, scaled down by
`make slice-routed-picture`; the top's is the flow's final routing picture of top run 18, scaled to
1,600 pixels and 64 colours by `make top-routed-picture`, and the placed top is `make top-image` of
top run 18.

**Status: not signed off.** The RTL is frozen at commit 4a7a9e3 (one change after the first freeze
at 5676c83, for the reset crossings that the slice's sign-off found). The slice is routed to GDS with
zero detailed-routing violations (slice run 12), and its recorded sign-off run ended SIGNOFF OPEN, 24
checks passed, on hold (-29.0 ps at FF, 145 endpoints), clock-pin slew (89 ps against 60 on 2 pins),
one port register's skew (58.6 ps against 47) and 440 data pins over the slew limit. Its
constraints, crossings, routing, DRC and LVS checks pass.

The top region was rebuilt after the first full pass: the reorder store's register files stand in
back-to-back pairs along the region's south and north edges, each pin side on a channel sized from
its pins and the track supply, and the clock tree is built without non-default rules. The top now
routes to 100 violations (top run 18, from 20,541 after the first iteration of top run 14), none of
them in the top region: all 100 are on M6 where the return bus leaves the slices, because the
slices' bus pins stand 49 to 71 nm from their 0.288 um supply straps, which need 0.072 um. The
slice's pin plan is fixed for its next build (`runs/top-10-store-rows.rst`). The slice's clock tree
is rebuilt as a placed trunk over tiles (slice run 13: 269 to 292 ps inside the slice at SS at the
tree stage, against 390 to 532 ps on run 12), routed in trial only. Neither change has been through
a slice build and a top built on its views yet. Top run 18 has been through its ECO, its GDS and a full sign-off run, recorded in
`runs/signoff.csv`: SIGNOFF OPEN, 22 checks passed, open on routing, DRC, LVS, slack (hold -7.9 ps
at FF on 9 endpoints; setup met), clocks (clock-pin slew), electrical and the slice's level
(`runs/top-10-store-rows.rst`). Every miss is listed in
`signoff/pending` and below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| Main clock, slice, routed and extracted (sign-off) | 943 ps, slack >= 0 | setup +5.6 ps at SS, met at every corner in both modes; hold -29.0 ps at FF (145 of 10,564 endpoints), -11.2 at TT, -7.6 at SS | slice run 12, sign-off (as run 11) |
| Main clock, slice, global routes after their repair | 943 ps, slack >= 0 | setup -26.6 ps, hold -14.0 ps (before the repair -50.0 / -80.1 ps) | slice run 12 (as run 11) |
| Main clock, top, routed and extracted (sign-off) | 943 ps, slack >= 0 | setup +5.5 ps at SS, met at every corner in both modes; hold -7.9 ps at FF on 9 of 15,961 endpoints (top run 14: setup -25.5 ps, hold -85.1 ps) | top run 18 (the top flow of commit 6ab1531), recorded sign-off |
| Sustained rate | >= 990 lines per 1000 cycles | 995 | bench run workload |
| Return path, reorder read to farthest bank write | <= 12 cycles | 11 (slices 0 to 3: 8, 9, 10, 11) | `make return-path`, workload traffic |
| Coverage, lines and branches | >= 90% | 100% and 100% at both levels | sign-off's coverage check |
| Slice utilization (cells and taps over core less macros) | 52% | 51.6% at the floorplan (73.8% counting macros) | slice run 4, outline unchanged since |
| Channels between slices | <= 12 um | 11.61 and 3 x 11.66 um | top run 14 |
| SLVT share | <= 35% of cells | slice 0.30%, top 13.23%, chip 2.40% on the final databases | `make slvt-share`, slice run 12 and top run 14 |
| Static IR drop, slice share | <= 0.4% | 0.388% | slice run 12, sign-off |
| Static IR drop, top share | <= 1.6% | 1.03% on VDD, 0.83% on VSS (top run 14, rows above the reorder store cut); 8.89% on top run 12, whose rail above the store had no via | top run 14, sign-off's IR check |
| Flat timing, both levels, extracted | slack >= 0 | func SS setup -25.5 ps on 6 endpoints (the top's `u_registers.line_count[31]`; the slices' scan inputs are now timed in the shift mode only, with `scan_en` held at 0 as sign-off does); hold -85.1 ps at FF on 1,435 endpoints in both modes; shift setup met | `make flat`, slice run 12 and top run 14 |
| Clock insertion delay, skew over both levels | <= 600 ps, <= 100 ps | 922.2 ps and 289.3 ps at SS, flat, on extracted wires; top run 18's tree on its global routes: 995.3 ps and 272.3 ps (the top's root padded from about 353 to 488 ps to meet the slices); slice run 13's tree alone: 277 to 305 ps inside the slice on its global routes | `make flat`, slice run 12 and top run 14; top run 18; slice run 13 |
| Static IR drop, both levels added | <= 2% | 0.388% + 1.030% = 1.418% | `make flat`, slice run 12 and top run 14 |
| Routing, slice | no violations | detailed routing: 0 violations in 29 iterations; sign-off's routing, DRC and LVS checks pass | slice run 12 |
| Routing, top | no violations | 101 router violations after 29 iterations, all on M6 at the slices' bus pins, none in the top region; sign-off adds 58 shorts of north-edge read-data ports with the M5 straps' ends, 1 LVS short, and DRC markers on the 0.8 um M7 straps (231 in the sampled windows) and at those ports (top run 14: 20,541 router violations, 743 LVS shorts) | top run 18, recorded sign-off |
| Die | -- | slice 148.176 x 104.0 um (15,410 um2); top 739.692 x 116.972 um (86,523 um2) with the top region at 42% (727.596 x 116.972 um on top run 12) | slice run 12, top run 14's floorplan |
| Scan | every functional flop on a chain | slice 4 chains of 1,237 to 1,238 flops; top 4 clk chains of 1,597 and one pclk chain of 58, each clock gate's flops together; the shift simulation of the whole chip passes on the routed netlists (21 chains, top run 14 with slice run 12); the 2 + 10 reset synchronizer flops with an asynchronous reset are off the chains | slice run 11; top runs 13 and 14 |
| Power, slice | -- | 58.3 mW at TT on the workload (45.0 mW of it in the banks' models) | slice run 12, sign-off |
| Size | about 110,000 cells, 29 macros | 4 x 34,347 + 29,752 = 167,140 cells placed with taps, 29 macros | slice run 5, top run 7 |

Slice run 12 and top run 12 were made from the commits that carry their records in `runs/`
(`runs/slice-07-reset-hold.rst`, `runs/top-06-north-strip.rst`); slice run 11's figures, which run 12
repeats, are in `runs/slice-06-grt-repair.rst`, and the earlier figures are as stated in their
records. Sign-off's own figures for each run are in `runs/signoff.csv`.

## What is closed and what is open

Closed: the specification and its review table, the Murphi models of the scoreboard, the frozen
RTL of both levels, the top-level testbench with its reference model (all twelve runs pass), the
slice's own testbench (four runs), sign-off's mutant and coverage bars at both levels, the
constraints of both modes at both levels, full scan at both levels with its chain checks, the
slice's detailed routing (zero violations), its GDS, its IR drop, and its sign-off crossings,
routing, DRC and LVS checks, the scan shift simulation of the whole chip on the routed netlists,
the SLVT share, and the four-state reset simulation (passes). The top's constraints, crossings,
structure, equivalence, gate-level simulation and power checks pass on its routed database.

Open, each listed in `signoff/pending`:

- Slice: hold (-29.0 ps at FF; the repair on the global routes left -14.0 ps where setup also
  binds); clock-pin slew (89 ps at TT against 60, 2 pins) and one port register's skew (58.6 ps
  against 47); 440 data pins over the slew limit at SS (the worst on a 38-load net in `u_prefix`
  that the repair's estimate passed), 3 hold buffers over their capacitance limit, and scan_out[0]
  and scan_out[1] without a port buffer. A hold ECO on the routed database now runs in four
  sessions, since extraction rewrites the router's wires (`SLICE_ECO_HOLD=1`,
  `runs/slice-08-hold-eco.rst`); on a trial it met hold with 10 ps to spare at every corner before
  routing, and its routing held at one violation, so it stays off in the committed flow.
- Top (top run 18, recorded sign-off): 101 M6 violations at the slices' bus pins, which stand
  closer to the slices' wide supply straps than M6 allows (the slice's pin plan is fixed for its
  next build, not yet built); 58 shorts and one LVS short where the north-edge `rd<s>_rdata` ports
  overlap the ends of the top's M5 straps; the top's M7 straps at 0.8 um, wider than M7's 0.64 um
  (DRC, 231 markers in the sampled windows); hold -7.9 ps at FF on 9 endpoints; clock-pin slew
  67.7 ps against 60 on 34 pins; 13 pins over the slew limit; and the slice's level, whose sign-off
  is OPEN. presetn's budget now passes sign-off's constraint check: its gate on `apb_ready` is a
  clocked path, so the SDC counts it from pclk's mean arrival.
- Both levels: flat timing (func SS setup -25.5 ps, hold -85.1 ps at FF), insertion delay and skew
  over both levels (922.2 ps and 289.3 ps at SS against 600 and 100). The slices' trees took 430 ps
  and the top's root was padded to meet them; slice run 13 rebuilds the slice's tree to 269 to
  292 ps at the tree stage, and the trunk to the top's root alone takes about 353 ps against the
  specification's 290 ps entry budget (`doc/specification.rst`, clock plan).
- Size is about 52% over the 110,000-cell estimate; `doc/specification.rst` gives the counts by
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
target took 414 minutes and exited with status 1, since the flat timing fails.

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
