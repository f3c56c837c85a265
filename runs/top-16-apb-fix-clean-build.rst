Top run 29 and slice run 26: both levels from an empty build, with the APB fix
==============================================================================

Both levels were built from an empty build folder on a new machine. Slice run 26 is the slice's
committed flow from synthesis (``make slice-final``, 6 threads to the tree stage and 8 after it),
and top run 29 the top's from synthesis on the RTL of commit fee9da1, which registers the APB
interface's main-alive flag once more (``runs/bench-04-apb-reset-split.rst``). The top's placement
started as soon as the slice's tree database existed, and its tree once the slice's final database
did, as the makefiles order it. ``make signoff``, which runs the same steps one after another, was
not run as one target; each level's sign-off was run by hand with ``--record``.

Slice run 26
------------

The slice reached GDS in 1 h 58 min (synthesis to the tree stage in 7 min, detailed routing 34 min,
the ECO with its hold route 50 min). Its sign-off gave the same figures as slice run 24 to the last
digit, so ``runs/signoff.csv`` did not change::

    figures: bench_lines_per_kcycle=995 synth_cells=33784 die_area_um2=15410 ... power_mw=59.17
      period_ns=0.943 setup_slack_ns=0.004064 hold_slack_ns=0.008843
    SIGNOFF OPEN sgu_slice (not signed off): 27 passed; open: electrical

The 31 slew pins at SS are the same pins (``u_banks/hold7310/A`` at 528 ps first). The flow repeats
exactly at a fixed thread count, and slice run 24's database, which had been rebuilt from
placement, is what a clean build gives.

Top run 29
----------

======================================  ============================  =====================
figure                                  top run 28                    top run 29
======================================  ============================  =====================
RTL                                     80408f4                       fee9da1
built from                              top run 26's routed database  synthesis
global route, setup at SS after repair  (top run 21: -102.4 ps)       -81.6 ps
detailed routing                        (top run 21: 8 iterations)    8 iterations, 0 left
threshold swaps, setup at SS after      (top run 21: +5.4 ps)         -49.8 ps, 63 swaps
pads removed, resized                   7, 2                          5, 2
register file clock buffers sized       12 of 18                      18 of 18
hold ECO estimate, hold at FF           --                            +10.0 ps
sign-off setup at SS                    +2.1 ps                       +6.9 ps
sign-off hold at FF                     +0.85 ps                      -10.6 ps, 8 endpoints
sign-off static drop, VDD               1.442%                        1.642%
sign-off verdict                        OPEN, 28 passed               OPEN, 26 passed
======================================  ============================  =====================

A first sign-off run was stopped once it had shown the two misses below, to free its cores; the
recorded run (8 jobs) failed on the same two checks::

    FAIL  slack  hold/func/FF: -0.01063 ns, u_scoreboard.captured_data[443]$_DFF_P_/QN to
          u_scoreboard.captured_data[404]$_DFF_P_/SI; 8 of 15963 endpoints miss, by 0.0345 ns in all
    FAIL  ir     drop/VDD: 1.6424 % (at most 1.6), 11.5 mV at
          clock_file_u_scoreboard_u_store_g_shallow_g_part_5__u_regfile_u_macro_rclk (36.018, 114.48)

Hold: the ECO's clock slew stage split a leaf of ``u_scoreboard``'s capture clock, moving 12 of its
24 sinks behind ``eco_clock_split_4_buffer``, a BUFx12f fed from the leaf's parent net. The hold
repair that follows met +10.0 ps at FF on the estimate of that buffer's new net; routed, the net
clocked the split sinks at 407.0 ps at FF against 329.4 ps at the unsplit ones, and
eight scan shift paths from the unsplit half into the split half missed. A second hold round on the
routed database was written (extraction of the routed first round, hold repair with the clock pad,
slew, clock slew and sizing stages off, and routing of the nets that it touches), and it stopped
with EST-0104 (inconsistent parasitics state) at its first resizer call every time: after a strap
move (below), with a repair_design to the cells' own limits ahead of that move, with no edit before
the hold repair, and with the first round's full repair_design ahead of it. The first round's
session on the swapped database never stopped so, and no cause was found in the time left. The
round was taken out of the flow again; only the hold margin became a setting
(``TOP_ECO_HOLD_MARGIN``), which top run 30 tried (below).

Static drop: the pad trim sized every register file's clock buffer to BUFx12f this time (12 of 18
on top run 28, where the drop was 1.442%), and the peak sits at the buffer of the north-most file
row. A move of the 18 buffers onto the nearest M5 VDD strap in the second round, as the slice's
tree stage does for its station roots, stopped with EST-0104 as above, so the drop stays open.

With both misses added to ``signoff/pending``, the same database was signed off again with
``--record`` (6 jobs, its own output folder): every figure as before, and the verdict::

    SIGNOFF OPEN sgu_top (not signed off): 26 passed; open: ir, slack, levels

Both levels, flat (``make flat`` on the recorded sign-off runs)::

    flat-timing: func SS: setup WNS -16.538 ps, TNS -80.368 ps, 8 failing endpoints
    flat-timing: func FF: hold WNS -35.362 ps, TNS -2137.692 ps, 293 failing endpoints
    clock-skew: SS clk: 26234 sinks, insertion 608.7 ps (at most 600) FAIL, skew 90.8 ps (at most 100) pass
    clock-skew: FF clk: 26234 sinks, insertion 438.5 ps (at most 600) pass, skew 116.4 ps (at most 100) FAIL
    ir-sum: PASS, worst drops added 0.331% + 1.642% = 1.973% (at most 2%)

The setup misses are the slices' chain ends, as before; the hold misses are input ports into the
top's registers, against the reference register that the constraints pick flat. The latest sinks
are the register files' write clocks, behind the BUFx12f buffers that the pad trim sized.

Top run 30 (trial): hold margin 20 ps
-------------------------------------

A copy of top run 29's build reran the ECO from its routed database with ``TOP_ECO_HOLD_MARGIN=20``
(the committed default stays 10 ps), to cover the 20 ps by which the split clock leaf came out later
than its estimate. The repair did not reach the margin at FF on the estimate::

    ECO hold repaired: slow    hold  worst 39.58 ps, 0 endpoints below 0
    ECO hold repaired: slow    setup worst 5.39 ps, 0 endpoints below 0
    ECO hold repaired: fast    hold  worst 10.64 ps, 0 endpoints below 0

Routed, it was far worse than top run 29, and it was not kept::

    ECO hold after: slow    hold  worst -35.30 ps, 1 endpoints below 0
    ECO hold after: slow    setup worst -213.48 ps, 6 endpoints below 0, TNS -320.53 ps
    ECO hold after: fast    hold  worst -60.90 ps, 39 endpoints below 0, TNS -355.22 ps
    ECO hold after: 21 slew and 4 capacitance misses

The wider margin added hold buffers on many more paths, and the nets routed again among the kept
wires came out long, as the slice's ECO reroutes did (slice runs 21 and 25b). A margin is no cure for
one net whose estimate is off; the split leaf needs its routed wire in the hold repair's timing.
