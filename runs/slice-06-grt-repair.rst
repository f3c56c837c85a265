Slice run 11: the RTL fix, the north pins, and repair on the global routes
==========================================================================

Run 11 rebuilds the slice from synthesis on the RTL frozen at 4a7a9e3, which keeps the raw reset
off the read port's queue (sign-off's crossings finding of slice run 10). Every stage ran at a pinned
thread count: six up to placement, eight from the tree on, four for the trials beside it.

Synthesis, floorplan and placement
----------------------------------

Synthesis took 70 s. The floorplan derived the same die as before, 148.176 x 104.0 um::

    Outline: 4294.2 um2 of cells at 52% needs 8258.1 um2 beside the macros
    Outline: die 148.176 x 104.000 um

``flow/slice/pins.tcl`` now keeps pins off every strap that comes within a pin's depth and a pitch
of the edge. A scratch count of the overlaps between north-edge pins and M5 shapes or vias that
touch M5, on the new floorplan, found none (532 north pins). Placement took 2 min 8 s and ended at
WNS +0.01 ps.

The tree as committed, and why hold failed after routing
--------------------------------------------------------

The tree stage with the committed settings (clusters of 20 within 30 um) gave::

    [INFO RSZ-0032] Inserted 3872 hold buffers.
    worst slack max -21.60
    worst slack min 0.67

A trial with ``-balance_levels`` added gave the same figures to the last digit. Global routing of
this tree (363 gcell edges over) and the functional constraints read on its routes gave setup
-73.1 ps and hold -102.1 ps at FF (1,322 endpoints, TNS -31.5 ns), against the tree stage's +0.7 ps:
the routed slice run 10's -90.2 ps was already there before detailed routing. The worst hold path
runs from ``u_station/bout_data[383]`` (clock at 178 ps at FF) to ``u_keep/out_data[383]``
(316 ps). On the capture side the keep stage's level-2 buffer ``clkbuf_2_0_0_u_keep/gated_clk``
sits at (82, 80) um, in the channel between two banks beside the clock gate, while its seven leaf
buffers stand 63 to 72 um west of it at x 10 to 19 um; the tree builder's branch points for that
gated tree fall inside the banks and are pushed out to the channels. Its net, 124 um as placed,
took 230 um on the global routes, round the banks through the south strip, and its leaf stage
127 ps at SS. The tree stage estimates clock wires on M5 from the placement, which sees neither
the detour nor its resistance.

Repair on the global routes
---------------------------

Both levels' post-global-route hooks now repair there (``flow/common/global_route_repair.tcl``):
they read the functional constraints again, write the global routes' parasitics to SPEF and read
it back over placement estimates, repair slew, capacitance, fanout, setup and hold, legalize, and
route globally again. A first version kept the routes as the repair's live source and stopped::

    [ERROR DRT-0073] No access point for u_station/hold9954/A (HB4xp67_ASAP7_75t_R).

since the repair then asks the router for each new hold buffer before legalization. On the
committed tree the SPEF version took hold from -102.3 to -45.6 ps (TNS -32.1 to -2.2 ns) and added
1,867 cells; the rest stopped on bank data paths whose setup also binds (RSZ-0064).

Tree trials, judged on the global routes
----------------------------------------

Three trees were built from the same placement and judged on their global routes before repair,
at four threads each:

================================================  ============  ===========  =============  ===========
tree                                              hold buffers  tree setup   routes: setup  routes: hold
================================================  ============  ===========  =============  ===========
clusters 20 / 30 um (committed before)            3,872         -21.6        -73.1          -102.1
and buffers every 25 um                           4,154         -2.9         -103.1         -78.7
and buffers every 25 um, at branch ends over 15   1,330         -7.9         -50.0          -80.1
clusters 10 / 20 um                               414           -25.0        -70.2          -82.6
================================================  ============  ===========  =============  ===========

The third is better on every figure and was adopted (``CTS_ARGS`` in ``flow/slice/late.mk``). Its
extra buffers raise the slice's own clock latency: the top's tree stage now reads 430.5 ps inside
the slices, against 317.1 ps on run 10's views.

Run 11 as committed
-------------------

Tree stage::

    [INFO RSZ-0032] Inserted 1330 hold buffers.
    worst slack max -7.86
    worst slack min 0.32

Global routing and its repair (5 min 16 s)::

    Global route before repair: worst setup slack -49.97 ps, setup TNS -1927.87 ps,
      worst hold slack -80.13 ps, hold TNS -22348.08 ps
    [INFO RSZ-0038] Inserted 22 buffers in 48 nets.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Global route repair: 1686 cells added
    Global route after repair: worst setup slack -26.61 ps, setup TNS -588.92 ps,
      worst hold slack -14.00 ps, hold TNS -347.42 ps

The second global route left 491 gcell edges over (363 before the repair), for detailed routing.

Detailed routing took 56 min 38 s at eight threads (peak memory 17.9 GB) and ended at zero
violations in its 29th iteration::

    18512 3748 2927 274 106 54 49 47 42 42 36 36 5 5 4 4 4 4 4 3 3 2 2 2 2 2 1 1 0

ECO
---

On the extracted routed wires::

    ECO before: worst setup slack -74.72 ps, setup TNS -1993.69 ps, worst hold slack -29.00 ps

The first threshold-swap ECO stopped on its own outline check: the repair's last-gasp phase had
resized two inverters (``u_station/_0943_``, INVx1 to INVx2) besides swapping thresholds. The stage
now skips that phase (``-skip_last_gasp``)::

    ECO: 79 cells swapped to another threshold
    ECO apply: 79 cells swapped; nets with wires 39839 before, 39839 after
    ECO after: worst setup slack 5.55 ps, setup TNS 0.00 ps, worst hold slack -29.00 ps

Hold on the routed slice is -29.0 ps, against -90.2 ps on slice run 10. The final stage wrote the
GDS in 5 min; the routed picture in ``doc/images/sgu_slice_routed.png`` is this run's.

Sign-off
--------

The scan shift simulation passes on the final netlist (``make scan-shift-slice``: four chains of
1,237 to 1,238 flops, 38 s), and so does the four-state reset simulation (``make reset-sim``).

A first full sign-off run (``signoff run signoff/sgu_slice.toml -j 4``, pending rows still those of
run 10) passed crossings, routing, DRC and LVS on their own: the north-edge shorts and the reset
crossings are gone, and those checks failed only on their stale pending rows, which were removed.
It found one new failure, in ``constrained``::

    fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an
    asynchronous one a set_max_delay): rst_n

Since the RTL fix, rst_n reaches only the synchronizer's clear pins (bounded by set_max_delay, hold
cut) and, through the read port's gating, rd_ready and rd_rvalid (timed between the input and output
budgets, hold cut). A set_max_delay of one period on the two port paths in sign-off's own
constraints was tried with ``--only`` and missed by the clock latency (output setup -468 ps at SS),
as the flow's constraints foretell; ``reset_path`` is not a command that sign-off's timer knows. The
finding stands in ``signoff/pending``; the proposed fix, timing hold on the two port-to-port paths,
changes the flow's functional constraints and so every stage of both levels, and is left to the
next slice run. CI's early check of the slice shows the same finding, as open, through its own
pending row.

The recorded run (``--record``, ``runs/signoff.csv``, 12 min at six jobs) ended::

    figures: ... cell_area_um2=4900.3 wire_length_um=3.9547e+05 power_mw=58.289 period_ns=0.943
             setup_slack_ns=0.005555 hold_slack_ns=-0.029003 timed_endpoints=23270 ...
    SIGNOFF OPEN sgu_slice (not signed off): 23 passed; open: slack, clocks, electrical,
    constrained; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

* slack: setup is met at every corner in both modes (+5.6 ps at SS, +37.5 at TT, +54.5 at FF).
  Hold misses by 29.0 ps at FF (145 of 10,564 endpoints, 1.15 ns in all; the worst from
  ``u_shift_high/out_data[190]`` to the scan input of ``u_shift_low/out_data[488]``), 11.2 ps at TT
  (12) and 7.6 ps at SS (3), in both modes. Minimum pulse width now passes.
* clocks: clock-pin slew 89.3 ps at TT on ``u_shift_high/out_data[284]`` against 60 ps (2 of 4,951
  pins); port register skew 58.6 ps at SS against 47.2 ps, on one of 1,141 port registers
  (``u_read_port/rd_rdata[234]``, 58 ps early). The skew over all registers is 143.9 ps.
* electrical: 440 pins over the 320 ps slew limit at SS, the worst (633 ps) on the 38-load net of
  the XNOR ``u_prefix/_2047_``, which the repair on the global routes had passed on its estimate;
  three hold buffers beside bank 0 over their capacitance limit (26.7 fF against 23.0); scan_out[0]
  and scan_out[1] still leave from logic with no port buffer.
* IR drop 0.388% (share 0.4%), power 58.3 mW at TT on the workload, DRC clean, 0 router
  violations.
