# Salamanca-SGU

Salamanca-SGU is the sparse tensor gather unit of a GPU shader core. It takes 128-bit descriptors of
block-sparse tiles, fetches their compressed-row index lists, requests the data lines from the L1,
reorders the returns in a 64-slot scoreboard and hands one line a cycle to four identical slices. Each
slice compacts BF16 or FP8 lines (2:4 or zero-group) through a prefix-sum shift network and writes
them into five scratchpad banks that a tensor core reads on its own 512-bit port. It is built in the
ASAP7 PDK for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C: a top level, `sgu_top`, with four hardened
instances of `sgu_slice` and 29 SRAM macros.

![Placed top level: the top region at the west end, four slices east of it on the clock corridor](doc/images/sgu_top_placed.png)

**Status: not signed off.** The RTL, testbench, models and both flows through placement are in place.
Clock trees, routing, GDS and the full sign-off run are not done yet; the misses are listed in
`signoff/pending` and below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| Main clock at SS, placed (ideal clocks) | 943 ps, slack >= 0 | slice WNS +1.0 ps, TNS 0; top WNS -22.4 ps, TNS -43 ps | slice run 5, top run 7 |
| Sustained rate | >= 990 lines per 1000 cycles | 995 | bench run workload |
| Return path, reorder read to farthest bank write | <= 12 cycles | 11 (slices 0 to 3: 8, 9, 10, 11) | `make return-path`, workload traffic |
| Slice utilization (cells and taps over core less macros) | 52% | 51.6% at the floorplan (73.8% counting macros) | slice run 4 |
| Channels between slices | <= 12 um | 11.93 and 3 x 11.66 um | top run 1 |
| SLVT share | <= 35% of cells | slice 4 cells, top 8.4% as placed | slice run 5, top run 7 |
| Static IR drop, top share | <= 1.6% | 1.19% on VDD, 0.90% on VSS (estimate: placed cells, modelled bumps) | top run 1 |
| Static IR drop, slice share | <= 0.4% | not run | |
| Clock insertion delay, skew | <= 600 ps, <= 100 ps | no clock tree yet | |
| Size | about 110,000 cells, 29 macros | 4 x 34,347 + 29,752 = 167,140 cells placed with taps, 29 macros | slice run 5, top run 7 |

Slice run 5 and top run 7 were made from the RTL, scripts and constraints of commit b253117, the
bench figure from commit 5676c83, and the IR figure and channel widths from top run 1 (commit
7ad0ff4). The records are in `runs/`.

## What is closed and what is open

Closed: the specification and its review table, the Murphi models of the scoreboard, the full-size
RTL of both levels, the top-level testbench with its reference model (all twelve runs pass), the slice's own
testbench (four runs), sign-off's mutant and coverage bars met at both levels, the constraints of both modes at both levels, and both flows
through detailed placement at 943 ps, where sign-off's early checks (lock, taps, sdc, constrained,
exceptions) pass at both levels.

Open, each listed in `signoff/pending`: the clock trees of both levels and the flat insertion and
skew measurement, routing, GDS and the full sign-off run, flat timing across the levels, the scan
shift simulation of the top's chains, the four-state reset simulation, and the slice's IR drop. The
top misses placed timing by 22.4 ps on the reset's way to slice 3's read port. Size is
about 52% over the 110,000-cell estimate at both levels; `doc/specification.rst` gives the counts by
unit.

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
| `make slice-early`, `make top-early` | sign-off's constraint and tap checks on the placed database or netlist |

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
