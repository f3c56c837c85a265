Slice runs 21 and 22: slew sizing reroutes long nets with detours; the ECO without it
=====================================================================================

Both runs rerun only the hold ECO on slice run 18's swapped database (``5_5_eco_swapped.odb``: the
threshold swaps that keep the clock network's cells), which rests on slice run 17's routed
database (flow commit 15a8485 through routing). Their routing started with the SDFHx1 pin that had
stopped every ECO routing of this placement in the retouch list, now from the committed list
``flow/slice/eco_route_seed.txt``; both routed at their first attempt.

Slice run 21: slew repair with its buffers beside their drivers
---------------------------------------------------------------

Settings: slice run 20's (slew repair, repeaters, station roots on the VSS straps, setup sizing
off), with the slew stage's new buffers beside their drivers and the largest buffers left alone
(commit a7b7d47). The ECO's own report, on its extraction of the swapped database, after repair and
after routing (timing at SS with 5% derates and 28 ps of setup uncertainty)::

    ECO hold before:   slow setup worst   -0.29 ps,  2 endpoints below 0
    ECO hold before:   fast hold  worst   -5.38 ps, 10 endpoints below 0
    ECO hold before:   232 slew and 0 capacitance misses
    ECO slew: 557 pins over 288.0 ps (the limit 320 ps less 10%)
    ECO slew: 239 nets over the target; 204 drivers sized up, 34 buffers added, 1 nets left
    ECO repeaters: BUFx12f_ASAP7_75t_SL at (34.52, 56.05) on u_read_port/net4609, 96.1 um ..., path slack -0.3 ps
    ECO hold repaired: slow setup worst  +4.46 ps; fast hold worst +10.02 ps; 17 slew misses
    ECO hold: 587 cells new, moved or resized; 7445 nets touched
    ECO hold after:    slow setup worst -168.50 ps, 67 endpoints below 0, TNS -7237.05 ps
    ECO hold after:    fast hold  worst   +7.51 ps, 0 endpoints below 0
    ECO hold after:    126 slew and 0 capacitance misses

Before routing the stage had done what it was written for: 232 slew misses down to 17, setup
+4.46 ps, 283 hold buffers for +10.0 ps at FF. After routing both setup and slew were far worse.
Sign-off was not run on run 21.

Diagnosis, read on both databases
---------------------------------

Every one of the 20 worst setup paths runs through one net::

    u_station/bout_data[117]$_DFF_P_/QN   SDFHx1_L
    u_station/place4316/Y                 BUFx6f_L   52.0 fF    (BUFx3_L before, 39.9 fF)
    u_station/_0949_/Y                    INVx2_R    366.9 ps   (177.0 ps before; the wire included)
    place3611/Y                           BUFx2_L    17 loads in u_keep's compare trees

``u_station/place4316`` stands at x = 2.8 um, at the slice's west edge, and its one load
``u_station/_0949_`` at x = 123.4 um. The slew stage sized the driver (one pin over the target),
the ECO took the net's wire off, and the new route went from 179 to 275 um, 95 um of it on M3.

Of the 126 slew misses after routing, 48 are ``bout_data`` output ports, the feedthrough of the
return bus to the east edge. Their port buffers stand far west of their ports (bout_data[328]'s at
x = 4.7 um, bout_data[157]'s at 43.3 um; the ports are at x = 147.9 um). The stage had sized all
168 port buffers on its list from BUFx2 to BUFx4; the routes of two of these nets, read by layer::

    net               swapped database (run 18)                  after run 21's ECO
    bout_data[328]    177 um: M6 123, M5 34, M4 20, M3 0.3       385 um: M5 154, M4 83, M6 71, M3 60, M2 18
    bout_data[157]    191 um: M6 71, M5 52, M4 29, M3 26, M2 13  198 um: M6 64, M5 52, M3 35, M4 22, M2 26

bout_data[328] read 334.5 ps before and 1,052.3 ps after. Sizing a driver does not shorten its
wire, and the reroute that the sizing forces can lengthen it: the ECO routes its 7,445 touched
nets (6,278 of them neighbours of changed cells) again among the kept wires, and a long net gets
whatever tracks are left. The slew misses of these nets come from their wires' resistance, not
their drivers' strength.

Fix
---

The slew stage stays off at the slice (``SLICE_ECO_SLEW ?= 0`` in ``mk/flow_slice.mk``); it stays
on at the top, where its trial sized 3 drivers and added 3 buffers and left 3 misses after routing.
The slew misses on long wires (the ``bout_data`` feedthrough, 89 of slice run 17's 264 pins at SS,
and the west-to-east nets of u_station) need repeaters placed before routing, in the slice's
placement or tree stage. That is not built: it reruns the slice from placement.

Slice run 22: repeater, station roots and hold buffers, no slew repair
----------------------------------------------------------------------

Run 22 is run 21 with ``SLICE_ECO_SLEW=0``: the repeater on rst_n's 96 um wire, the station's
three root buffers on the VSS strap, and hold buffers. It routed at its first attempt (4,493 nets)::

    ECO hold repaired: slow setup worst  +4.46 ps; fast hold worst +10.0 ps
    ECO hold after:    slow setup worst -53.36 ps, 35 endpoints below 0, TNS -1087.73 ps
    ECO hold after:    fast hold  worst  +5.68 ps, 0 endpoints below 0
    ECO hold after:    276 slew and 0 capacitance misses

The 20 worst paths start at ``u_station/bout_data[89]`` and run through one long net::

    u_station/bout_data[89]$_DFF_P_/QN   SDFHx1_L
    u_station/place4226/Y                BUFx2_L    40.7 fF, 266.9 ps of slew
    u_station/_0977_/Y                   INVx1_L    194.3 ps (the wire included)
    ... u_keep's OR trees to u_keep/out_lanes[26]

``u_station/place4226`` stood at (3.24, 17.55) um, in the row of the station tile roots that the
strap stage moves, and its load at x = 109.0 um. The strap stage moved the three roots and let the
474 cells within 2 um of them move aside; place4226 went to (4.32, 16.74), and its net, one of
those whose cells moved, was routed again. The stations' registers and their buffers fill the west
column, and many of their nets cross the slice to u_keep: any ECO move there reroutes a long net.
Sign-off was not run on run 22. The strap stage now has a switch of its own
(``SLICE_ECO_STRAP``).

Slice run 23: repeater and hold buffers only
--------------------------------------------

Run 23 is run 22 with ``SLICE_ECO_STRAP=0``: of the new stages only the repeater, on slice run 18's
swapped database, whose clock network cells were kept. These are now the committed settings of the
slice's ECO. The ECO's own figures::

    ECO repeaters: BUFx12f_ASAP7_75t_SL at (34.52, 56.05) on u_read_port/net4609, 96.1 um ..., path slack -0.3 ps
    ECO hold: 273 hold buffers; 277 cells new, moved or resized; 4200 nets touched
    ECO hold repaired: slow setup worst +4.46 ps; fast hold worst +10.02 ps; 229 slew misses
    ECO hold route: 4253 nets to route; routed at attempt 1
    ECO hold after:    slow setup worst  +4.60 ps, 0 endpoints below 0
    ECO hold after:    fast hold  worst  +8.71 ps, 0 endpoints below 0
    ECO hold after:    260 slew and 0 capacitance misses

Sign-off's slack, clocks, electrical and ir checks run alone on it (``--only``, in
``build/signoff/slice23-only``) found slack and clocks passing and both pending rows stale::

    setup/func/SS         +5.5 ps  bin_valid to u_station/u_clock_gate/u_icg/ENA
    output_setup/func/SS  +6.3 ps  rst_n to rd_ready          (slice run 17: -0.1 ps to rd_rvalid)
    hold/func/FF          +8.7 ps  u_prefix/out_data[511] to u_shift_low/out_data[511]
    port_skew/func/SS     35.3 ps  (at most 47.15)            (slice run 17: 54.1 ps)
    slew/func/SS          258 pins over; worst u_prefix/_2057_/A 618.9 ps
    capacitance/func/SS   1 pin over; hold7629/Y 23.18 fF (at most 23.04)
    drop/VSS              0.40686% at clkbuf_0_clknet_tile_u_station_gated_clk_west0

The top was then rebuilt on run 23's views (top run 26, ``runs/top-13-slew-and-clock-leaves.rst``),
the slack and clocks rows were removed, and run 23's full sign-off was recorded; its result is
below.

Slice run 23, recorded
----------------------

``signoff run signoff/sgu_slice.toml -j 5 --record`` on slice run 23, with the rows of slack and
clocks removed from ``signoff/pending``::

    OPEN  electrical   1 of 13 items passed     slew/func/SS: 258 pins over; worst u_prefix/_2057_/A 618.9 ps
    PASS  slack        39 of 39 items passed
    PASS  clocks                                port register skew 35.3 ps at SS; clock-pin slew 30.6 ps at TT
    OPEN  ir           1 of 2 items passed      drop/VSS: 0.40686% (at most 0.4), clkbuf_0_clknet_tile_u_station_gated_clk_west0
    SIGNOFF OPEN sgu_slice (not signed off): 26 passed; open: ir, electrical

Before and after
----------------

    figure                          slice run 17     slice run 21   slice run 22   slice run 23
    setup at SS (sign-off or ECO)   -0.1 ps          -168.5 (ECO)   -53.4 (ECO)    +5.5 ps
    hold at FF                      +7.9 ps          +7.5 (ECO)     +5.7 (ECO)     +8.7 ps
    slew pins at SS                 263              126 (ECO)      276 (ECO)      258
    port register skew at SS        54.1 ps          --             --             35.3 ps
    VSS drop                        0.406%           --             --             0.40686%
    verdict                         OPEN, 24 passed  not run        not run        OPEN, 26 passed

The ECO's own slew counts (126, 276 and 260) come from its own extraction, not sign-off's; on run
23 sign-off counted 258. The top was rebuilt on run 23's views as top run 26.
