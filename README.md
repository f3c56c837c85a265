# Salamanca-SGU

Salamanca-SGU is the sparse tensor gather unit of a GPU shader core. It takes 128-bit descriptors of
block-sparse tiles, fetches their compressed-row index lists, requests the data lines from the L1,
reorders the returns in a 64-slot scoreboard and hands one line a cycle to four identical slices. Each
slice compacts BF16 or FP8 lines (2:4 or zero-group) through a prefix-sum shift network and writes
them into five scratchpad banks that a tensor core reads on its own 512-bit port. It is built in the
ASAP7 PDK for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C: a top level, `sgu_top`, with four hardened
instances of `sgu_slice` and 29 SRAM macros.

![Placed top level: the top region at the west end, four slices east of it on the clock corridor](doc/images/sgu_top_placed.png)

**Status: not signed off.** The RTL is frozen at commit 5676c83. Both levels are scanned and have
their clock trees. The slice has been globally routed, and its detailed routing left 79 violations
above the banks at the north edge (slice run 8); the banks now stand 0.9 um below that edge, which
global routing shows to clear it (slice run 9). The top's routing, both levels' full sign-off runs
and the flat timing are still open. The misses are listed in `signoff/pending` and below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| Main clock at SS, after the clock tree (estimated wires) | 943 ps, slack >= 0 | slice setup +2.0 ps, hold +7.2 ps at FF; top setup +5.1 ps, hold +6.0 ps (trial slice views) | slice run 8, top run 9 |
| Main clock at SS, placed (ideal clocks) | 943 ps, slack >= 0 | slice WNS +7.9 ps; top WNS -19.2 ps, TNS -38 ps (with scan) | slice run 8, top run 8 |
| Sustained rate | >= 990 lines per 1000 cycles | 995 | bench run workload |
| Return path, reorder read to farthest bank write | <= 12 cycles | 11 (slices 0 to 3: 8, 9, 10, 11) | `make return-path`, workload traffic |
| Coverage, lines and branches | >= 90% | 100% and 100% at both levels | sign-off's coverage check |
| Slice utilization (cells and taps over core less macros) | 52% | 51.6% at the floorplan (73.8% counting macros) | slice run 4, outline unchanged since |
| Channels between slices | <= 12 um | 11.93 and 3 x 11.66 um | top run 1 |
| SLVT share | <= 35% of cells | slice 0.01%, top 8.4%, chip 1.4% as placed | `make slvt-share` on the placed databases |
| Static IR drop, top share | <= 1.6% | 1.19% on VDD, 0.90% on VSS (estimate: placed cells, modelled bumps) | top run 1 |
| Static IR drop, slice share | <= 0.4% | not run | |
| Clock insertion delay, skew over both levels | <= 600 ps, <= 100 ps | 891.5 ps and 283.2 ps at SS (trial slice views, estimated wires) | top run 9 |
| Routing, slice | no violations | 79 violations after 40 iterations of detailed routing, nearly all above the banks at the north edge; with the banks 0.9 um lower, global route overflow 386 gcell edges against 755, detailed routing not yet run | slice runs 8 and 9 |
| Scan | every functional flop on a chain | slice 4 chains of 1,237 to 1,238 flops; top 4 clk chains of 1,597 and one pclk chain of 58; the 2 + 10 reset synchronizer flops with an asynchronous reset are off the chains | top run 8; `make scan-shift` on earlier placed netlists |
| Size | about 110,000 cells, 29 macros | 4 x 34,347 + 29,752 = 167,140 cells placed with taps, 29 macros | slice run 5, top run 7 |

Slice runs 6 to 8 and top runs 8 and 9 were made from the commits that carry their records in
`runs/`; the earlier figures are as stated in those records. The top's runs 8 and 9 used slice views
from slice databases that are not final, so they judge the top's scripts, not the final top.

## What is closed and what is open

Closed: the specification and its review table, the Murphi models of the scoreboard, the frozen
RTL of both levels, the top-level testbench with its reference model (all twelve runs pass), the
slice's own testbench (four runs), sign-off's mutant and coverage bars at both levels, the
constraints of both modes at both levels, full scan at both levels with its chain checks, the
slice's clock tree, the scan shift simulation (passes on placed netlists of both levels, from placements before the current ones), and
the four-state reset simulation (passes).

Open, each listed in `signoff/pending`: the slice's routing (79 violations where the read-data
wires reach their pins over the banks), GDS and full sign-off run; the top's
routing, GDS and full sign-off run; flat timing across the levels; the insertion delay and skew
over both levels, which the top's first tree misses; the IR drop of both levels. The scan shift
simulation has not yet run on routed netlists. Size is about 52% over the 110,000-cell estimate;
`doc/specification.rst` gives the counts by unit. The locked `cells` limits (48,000 for the slice
and 28,000 for the top) are twice the specification's estimates of 24,000 and 14,000 and are left as
locked.

## Using the repository

You need the tools installed on the project's machines: OpenROAD and OpenROAD-flow-scripts (in
`$FLOW_HOME`), the ASAP7 platform that ships with it, Yosys with its built-in slang front end,
Verilator, KLayout, and the `signoff` command, which is the project's sign-off. The Murphi models also
need the Debian package `rumur`.

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: sign-off's lock, design, bench, mutant and coverage checks at both levels, the return-path measurement, the slice flow through placement, sign-off's early checks of both levels, and the floorplan and scan target check |
| `make bench` | the twelve testbench runs on the RTL (Verilator) |
| `make slice-bench` | the slice's own testbench, four runs with the slice driven alone |
| `make model` | the two Murphi models of the scoreboard, with their planted faults |
| `make return-path` | measures the cycles from each reorder read to its bank write in simulation |
| `make slice-place`, `make top-place` | each level's flow through detailed placement |
| `make slice-cts`, `make top-cts` | each level's clock tree, with setup and hold repaired at SS and FF |
| `make slice-final`, `make top-final` | each level through routing, fill and GDS |
| `make slice-early`, `make top-early` | sign-off's constraint and tap checks on the placed database or netlist |
| `make signoff` | both levels to GDS, `signoff run` on each, then the checks below |
| `make scan-shift` | shifts a pattern through every scan chain of both levels' final netlists (`make scan-shift-fault` shows it failing) |
| `make reset-sim` | four-state Icarus simulation: no control output unknown after reset (`make reset-sim-fault`) |
| `make flat` | flat timing of both levels on extracted parasitics, clock insertion and skew, IR sum, SLVT share and utilization (`make flat-fault`) |

`build/` holds every result and is rebuilt from committed files.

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
