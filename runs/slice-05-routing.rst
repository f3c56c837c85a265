Slice run 10: detailed routing to zero violations, and the ECO
==============================================================

Run 10 is the committed slice flow from the floorplan on (``make slice-route``, then
``make slice-final``), with the banks 0.9 um below the north edge as in run 9. Every stage ran at a
pinned thread count: six for the floorplan and placement, eight from the tree on.

Tree and global routing
-----------------------

The tree stage gave the figures of run 9 to the last digit, which shows that run 9's one difference
of setting (XOR2xp5 free) made no change::

    Macro clocks: registers' mean latency 311.7 at the slow corner
    [INFO RSZ-0032] Inserted 3989 hold buffers.
    worst slack max 5.36
    worst slack min 0.80

Global routing ended, as in run 9, with 386 gcell edges over (296 on M6 above the banks) in 6 min
16 s.

Detailed routing
----------------

Detailed routing took 1 h 39 min at eight threads (peak memory 22.7 GB) and ended at zero
violations in its 28th iteration. Violations after each iteration::

    17852 3465 2916 364 170 101 42 37 37 7 7 6 6 6 6 6 9 9 8 8 6 6 6 6 8 6 6 0

Run 8, with the banks flush with the north edge, had stalled between 76 and 122 violations from its
14th iteration and was stopped in its 41st at 79. Lowering the banks cleared the edge.

Timing on the routed wires
--------------------------

The ECO stage extracts the routed database and reads the functional constraints on it. On the routed
wires the slice misses both setup and hold at the corners that the tree stage had met::

    ECO before: worst setup slack -137.50 ps, setup TNS -27297.41 ps, worst hold slack -90.19 ps

The worst setup path runs from ``u_prefix/out_half_count[0]``, on the prefix stage's gated tree
(clock arrival 481 ps), to ``u_shift_low/out_data[418]`` (243 ps): 238 ps of skew against the path,
through an inverter with 34 loads (154 ps of slew). The registers' clock arrivals at SS, midway
between early and late, spread from 267 to 444 ps on the routed wires (250 to 433 ps on the tree
stage's estimate): the gated branches of the prefix and keep stages come latest, and one level-2
buffer of the prefix tree (``clkbuf_2_3_0_u_prefix/gated_clk``, 17 loads, 72 fF) is followed by a
243 ps stage. Hold fails on 1,722 endpoints at FF, nearly all scan inputs (SI) of neighbouring
flops on differently gated branches; TNS -38.8 ns.

The full ECO (repair of setup and hold, legalization, rerouting) was tried first. Its repair took
setup to +5.7 ps and hold to -22.0 ps (RSZ-0064 on ``u_banks/data[381]``, TNS -51.8 ps), but the
wires of the 4,280 touched nets were already gone when the script came to destroy them, and the
detailed routing that followed ended its first iteration at 1,577,869 violations and stopped on
``checkConnectivity break`` errors (signal 11). The committed ECO therefore swaps thresholds only
(``ECO_MODE=vt``), which keeps every cell's outline, placement and wires. A first version applied
the swaps in the repair's own session and wrote that database; a count of the nets with wires then
found 234 nets without them (the global router's incremental state, which the swaps need to avoid
a crash in ``addDirtyNet``, takes a swapped cell's wires off). The stage now chooses the swaps in
one session and applies them by odb alone in a second, which counts the routed nets before and
after::

    ECO: 80 cells swapped to another threshold
    ECO apply: 80 cells swapped; nets with wires 37600 before, 37600 after
    ECO after: worst setup slack 6.68 ps, setup TNS 0.00 ps, worst hold slack -90.19 ps

Hold stays open, with its figure in ``signoff/pending``. The cause is the skew between the gated
branches of the slice's tree on routed wires, which the tree stage's estimate hid; the first things
to examine are the prefix tree's level-2 net and a tree stage that repairs hold on wires closer to
the routed ones.

Final stage and sign-off
------------------------

``make slice-final`` wrote the GDS and the final database. The scan shift simulation passes on its
netlist (``make scan-shift-slice``: four chains of 1,237, 1,237, 1,237 and 1,238 flops, 75 s of
simulation). ``make slice-signoff`` then ran sign-off in full at six cores (1,825 s)::

    figures: ... die_area_um2=15410 core_area_um2=15318 cell_area_um2=4674.7 wire_length_um=3.8477e+05
             power_mw=57.914 period_ns=0.943 setup_slack_ns=-0.36724 hold_slack_ns=-0.090192
    SIGNOFF FAIL sgu_slice (not signed off): 9 passed; failed: gatesim, equiv, rtl, structure,
    placement, macros, grid, antenna, power, ir, corners, parasitics; open: crossings, routing,
    drc, lvs, slack, clocks, electrical, record

Every check in the failed list failed only because its pending row had nothing left under it; the
rows were removed. Static IR drop is 0.327% on VSS and 0.326% on VDD (limit 0.4%), power 57.9 mW at
TT on the workload. What fails:

* routing and lvs: 19 shorts within 0.2 um of the north edge. The M5 straps end 0.089 um short of
  the edge, and their V5 vias to the topmost M6 strap sit at y 103.835 um, inside the 0.24 um depth
  of the read-port pins; ``flow/slice/pins.tcl`` keeps pins off only the straps that reach the die
  edge, so 18 pins landed on strap ends, and one net (``u_read_port/_0572_``) runs into a VSS via
  there. Detailed routing reported no violation for them. drc adds two M5.AUX.3 markers at the
  same edge.
* slack: setup at SS failed by 367 ps from ``scan_en`` to the scan enables, which the flow leaves
  free in func mode; sign-off's func mode now holds scan_en at 0 (``flow/sdc/*_func_signoff.sdc``).
  Hold fails by 90.2 ps at FF in both modes, as the ECO left it, and the minimum pulse width by 26
  to 50 ps on ``u_prefix/out_index[4]``.
* clocks and electrical: the prefix stage's gated tree has one level-2 net of 17 loads and 72 fF
  behind which the clock slew reaches 497 ps at TT (limit 60) and the port registers' skew 108 to
  122 ps (limit 47); 535 data pins exceed the 320 ps slew limit at SS, the worst behind an inverter
  with 34 loads in ``u_prefix``. scan_out[0] and scan_out[1] leave from logic without a port buffer.
* crossings: 32 registers see the asynchronous assertion of rst_n with no second stage before their
  loads: ``u_banks.chip_enable[0-4]``, synchronously reset by the synchronizer's output and driving
  the banks' ``ce_in``, and the read port's queue registers on the raw port reset. This is an RTL
  finding against the frozen RTL.

The second run, with sign-off's func mode holding scan_en at 0 and the pending rows brought to the
first run's findings, was recorded (``--record``, ``runs/signoff.csv``)::

    figures: ... setup_slack_ns=0.006677 hold_slack_ns=-0.090192 timed_endpoints=23270 ...
    SIGNOFF FAIL sgu_slice (not signed off): 20 passed; failed: record; open: crossings, routing,
    drc, lvs, slack, clocks, electrical

Setup now passes at every corner in both modes (+6.7 ps at SS). The one failed check, record,
failed because its pending row had nothing left under it once the run wrote its figures; the row
was removed. The port registers' skew is 54.5 ps at SS against 47 ps (16 of 1,141 port registers
over), and the clock slew, hold, shorts, drc markers and crossings are as in the first run.

A third run, with the record row removed and nothing else changed, ended::

    SIGNOFF OPEN sgu_slice (not signed off): 21 passed; open: crossings, routing, drc, lvs, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
