Top runs 24 and 25: slew repair at each driver, clock leaves sized and then split
=================================================================================

Both runs rerun only the top's hold ECO on top run 23's swapped database (``5_5_eco_swapped.odb``,
unchanged, since the swaps read the same slice views), with slice run 17's final views as top
run 23 had them (flow commits 15a8485 to routing and 7e113ed for the threshold swaps). They aim at
top run 23's two misses besides the slice's level: 8 pins over the slew limit at SS (electrical)
and 10 clock pins at 66.5 ps of slew at TT against 60 (clocks). The ECO's new stages were written
for them (``flow/common/eco_slew.tcl``, ``flow/common/eco_clock_slew.tcl``). The ECO's routing of
both runs ended at its first attempt with no violations. The final stage and sign-off then ran on
each, in ``build/top``.

Top run 24: slew repair, clock leaves sized up
-----------------------------------------------

The ECO's own figures (``5_6_eco_hold.log``, ``5_8_eco_hold_report.log``)::

    ECO slew: 33 pins over 288.0 ps (the limit 320 ps less 10%)
    ECO slew: 8 nets over the target; 3 drivers sized up, 3 buffers added, 2 nets left
    ECO clock slew: 6469 register clock pins at typical, worst 85.7 ps
    ECO clock slew: 27 clock pins over 55 ps at typical, on 5 nets
    ECO clock slew: 5 clock buffers sized up            (BUFx12f_SL to BUFx16f_SL)
    ECO hold: 245 cells new, moved or resized; 3410 nets touched
    ECO hold after: slow setup worst +7.76 ps; fast hold worst +3.39 ps; 3 slew misses

Sign-off (``signoff run signoff/sgu_top.toml --record``): SIGNOFF FAIL, 26 passed. The one failure
is the pending row of electrical, which no longer fails: every pin is within the slew limit at
every corner, and the row was removed. Slack passes at every corner in both modes (setup +7.8 ps
at SS, hold +3.4 ps at FF, +11.9 at TT, +12.4 at SS). Clocks stay open, and worse:

    register clock pin slew at TT     top run 23                  top run 24
    u_contexts.g_context[7].left[13]  (under 60)                  74.1 ps
    u_scoreboard.captured_data[316]   66.5 ps                     68.3 ps
    u_reader.data_base[17]            60.9 ps                     67.5 ps
    pins over 60 ps                   10                          12

Diagnosis
---------

Each sized leaf buffer changed its net's pins, so the ECO took the net's wire off and routed it
again, and the new routes are longer. The leaf ``clknet_leaf_15_clock_top_root_net_regs``, which
clocks g_context[7].left[13] among 24 sinks over 40.7 x 33.2 um::

    database                         driver          wire     by layer (um)
    swapped (before the hold ECOs)   BUFx12f_SL      104.8    M2 25.3, M3 57.1, M6 21.7
    top run 23 final                 BUFx12f_SL      123.0    M2 33.6, M3 45.8, M5 25.9, M6 12.6
    top run 24 final                 BUFx16f_SL      139.9    M2 28.8, M3 44.4, M5 46.6, M6 12.3

A stronger driver does not make up for 35 um more wire at the far sinks. The ECO's slew at the
typical corner (85.7 ps worst, read on the swapped database's extraction) also differs from
sign-off's on run 23 (66.5 ps), because top run 23's own hold ECO had routed those nets again.

Top run 25: clock leaves split
------------------------------

``ECO_CLOCK_SLEW_MODE=split`` (now the top's setting) halves the sinks of each leaf net over the
target at the median of the longer side of their box, and moves the half whose centre lies
farther from the driver to a new buffer of the driver's own cell at that half's centre, fed from
the driver's input net. Both halves keep one buffer stage below the same tree node::

    clknet_4_0__leaf_u_contexts.g_context[3].entry_clk split: 5 of 10 sinks to eco_clock_split_1_buffer
    clknet_4_1__leaf_u_contexts.g_context[4].entry_clk split: 7 of 13 sinks to eco_clock_split_2_buffer
    clknet_leaf_12_clock_top_root_net_regs split: 13 of 25 sinks to eco_clock_split_3_buffer
    clknet_leaf_15_clock_top_root_net_regs split: 12 of 24 sinks to eco_clock_split_4_buffer
    clknet_leaf_7_u_scoreboard.capture_clk split: 12 of 24 sinks to eco_clock_split_5_buffer
    ECO hold: 268 cells new, moved or resized; 3680 nets touched
    ECO hold after: slow setup worst +8.87 ps; fast hold worst +1.06 ps; 3 slew misses

Its first sign-off ended SIGNOFF FAIL with 27 checks passed: the one failure was the pending row of
clocks, which no longer failed. With that row removed, the recorded run
(``signoff run signoff/sgu_top.toml -j 6 --record``) ends **SIGNOFF OPEN with 28 checks passed**;
the only open check is levels, since the slice's recorded sign-off (slice run 17) is OPEN::

    PASS  electrical   13 of 13 items passed     slew worst 288.3 ps at SS (hold4398/Y), 0 pins over
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed     slew/func/TT: 56.825 ps (at most 60), 0 of 6456 pins over
    PASS  ir           2 of 2 items passed       VDD 0.912%, VSS 0.833%
    PASS  routing, drc, lvs                      0 violations, 0 shorts, 0 opens
    OPEN  levels       0 of 1 items passed       build/signoff/sgu_slice/report.json says OPEN
    SIGNOFF OPEN sgu_top (not signed off): 28 passed; open: levels

    slack (sign-off, extracted)      setup        hold
    func SS                          +8.9 ps      +13.1 ps
    func TT                          +145.1 ps    +15.0 ps
    func FF                          +188.6 ps    +1.1 ps
    shift SS / TT / FF               +476.6 / +622.9 / +703.5 ps   +13.1 / +15.0 / +1.1 ps

Port register skew at SS is 37.7 ps on clk against 47.2. Hold at FF, +1.1 ps between two of
u_scoreboard's capture registers on the scan path, is the thinnest margin of the run (top run 23:
+9.7 ps); the split buffers moved the capture clock of half of that leaf's sinks.

Before and after
----------------

    figure                           top run 23       top run 24       top run 25
    pins over the slew limit, SS     8                0                0
    clock-pin slew at TT, worst      66.5 ps (10)     74.1 ps (12)     56.8 ps (0)
    setup at SS                      +8.1 ps          +7.8 ps          +8.9 ps
    hold at FF                       +9.7 ps          +3.4 ps          +1.1 ps
    verdict                          OPEN, 26 passed  FAIL, 26 passed  OPEN, 28 passed

The pending rows of electrical and clocks are removed. Top runs 24 and 25 read slice run 17's
views, as top run 23 did.

Top run 26: the same ECO on slice run 23's views
------------------------------------------------

Slice run 23 (``runs/slice-13-slew-sizing-detours.rst``) passed its slack and clocks checks, so the
top's ECO ran again from its routed database (``5_3_fillcell.odb`` of top run 23) on slice run 23's
final views, with top run 25's settings: the threshold swaps (865 clock network cells kept), slew
repair (8 nets: 3 drivers sized, 3 buffers), the same five clock leaves split, hold buffers at all
three corners. The ECO's own report after routing: setup +10.56 ps at SS, hold +1.99 ps at FF, 3
slew misses; its routing ended at the first attempt.

Sign-off was first run while the slice's sign-off of run 23 was still running and had emptied its
folder: the top's levels check found no run of the slice's that judged this GDS, and its power
check counted no power for the slices (91.0 mW in all). That run is not the record; sign-off was run
again once the slice's report was written, and that run is recorded
(``signoff run signoff/sgu_top.toml -j 8 --record``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        326.7 mW on the workload at TT, each slice at slice run 23's 58.93 mW
    OPEN  levels       build/signoff/sgu_slice/report.json says OPEN
    SIGNOFF OPEN sgu_top (not signed off): 28 passed; open: levels

    slack (sign-off, extracted)      setup        hold
    func SS                          +10.6 ps     +9.8 ps
    func TT                          +155.7 ps    +15.0 ps
    func FF                          +201.1 ps    +2.0 ps
    shift SS / TT / FF               +476.7 / +622.9 / +703.5 ps

Clock-pin slew is 56.6 ps at TT (0 of 6,456 pins over), port register skew 37.5 ps at SS, no pin
over the slew limit, and the static drop 0.912% on VDD and 0.833% on VSS, as on top run 25.

