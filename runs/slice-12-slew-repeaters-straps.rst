Slice runs 18 to 20: clock cells kept, slew repaired at each driver, a repeater and the station roots on the straps
===================================================================================================================

Slice runs 18, 19 and 20 rerun only the ECO on slice run 17's routed database (``5_3_fillcell.odb``,
flow commit 15a8485 through routing). Each aims at run 17's sign-off misses: port register skew
(clocks), the output path rst_n to rd_rvalid (slack), 263 slew pins (electrical) and the drop on VSS
(ir).

Slice run 18: clock cells kept, setup sizing on
------------------------------------------------

The threshold-swap ECO now keeps every cell that drives a clock net (commit cd9f991): it kept 674
and swapped 18. The hold ECO sized setup first (``ECO_SETUP_SIZING=1``, 10 ps margin), which took
its estimate from -0.3 to +14.6 ps at SS, added hold buffers for 10 endpoints at FF and routed at
the second attempt (DRT-1231 again on the SDFHx1 class of slice run 17). Sign-off's checks run alone
(``signoff run --only slack,clocks,electrical,ir``, not recorded):

- clocks: pass. Port register skew is back within its limit; the pending row was removed.
- slack: -9.2 ps at SS on rst_n to rd_rvalid, and -9.0 on rd_ready (run 17: -0.1 ps).
- electrical: 249 slew pins at SS, worst 628 ps on u_prefix's 38-load net; one capacitance pin.
- ir: VSS 0.407% at the same station root buffer.

The path that got worse, read on the routed database::

    input629               BUFx3_SL     (19.548, 0.27)     rst_n pin at (19.632, 0.0)
    u_read_port/place4610  BUFx12f_SL   (32.346, 9.18)     drives 21.1 fF
    u_read_port/_2725_     AND2x4_SL    (35.694, 102.6)    81.5 ps (55.6 ps on the estimate)
    output1696             BUFx2_SL     (36.99, 102.87)    rd_rvalid pin at (38.928, 103.76)

rst_n enters on the south edge and rd_rvalid and rd_ready leave on the north edge; between the
ports' budgets the path has 150 ps. One BUFx12f drives a single 94 um wire to both AND gates, and
the sizing, whose cells were legalized and rerouted, changed only the wire's route. Sizing does not
shorten a wire, so the slice's setup sizing is off again, and a repeater stage was written.

Why the slew repair missed: read on the global routes
------------------------------------------------------

On slice run 17's global-route database (``5_1_grt.odb``), with the global routes' parasitics,
the timer already counted 81 pins over the limit after the stage's repair. The 38-load net of
``u_prefix/_2047_`` (XNOR2x1) read 624.6 ps at its far loads there, 620.8 ps in sign-off: the
estimate was not the cause. ``repair_design`` run again on that database found 19 nets and never
visited this one (its debug log lists every net it repairs; this one is absent). With a fanout limit
of 16 set first, it buffered 319 other nets, left this one, and the slew count rose to 1,278 on the
estimate of the new nets. The net is not marked dont_touch, has no placement group, and its driver
is PLACED.

``flow/common/eco_slew.tcl`` therefore takes the timer's own list of pins over the limit less 10%
(at every corner) on the extracted wires and mends each net at its driver: a buffer or inverter
(the output ports' buffers among them) is sized up to the smallest free size of at least twice its
drive; another driver gets a new buffer that takes all the net's loads, at their centroid for three
loads or more (BUFx12f), else beside the driver (BUFx4f), where setup has 25 ps of room. On slice
run 18's swapped database it found 557 pins on 239 nets, sized 202 drivers, added 36 buffers and
left one net (u_writer/_0044_, setup 14.6 ps), and the ECO's own count went from 232 to 7 before
routing.

``flow/common/eco_repeaters.tcl`` puts a repeater halfway on each net of a path under 10 ps of setup
whose driver stands more than 60 um from the path's next pin. It added one, a BUFx12f at
(34.52, 56.05) on ``u_read_port/net4609``, 96.1 um long, and the path went from -0.3 to +4.5 ps on
the estimate.

Slice run 19: slew repair and repeater, sizing off
--------------------------------------------------

Run 19 reran the whole ECO (``make slice-final``) with the slice's setup sizing off and both new
stages on. Its routing stopped once more with DRT-1231 on the same SDFHx1 class and routed at the
second attempt. The ECO's report on its own extraction after routing::

    ECO hold after: slow    setup worst -490.95 ps, 230 endpoints below 0, TNS -49343.74 ps
    ECO hold after: fast    hold  worst 8.17 ps, 0 endpoints below 0
    ECO hold after: 103 slew and 0 capacitance misses

The worst path runs through one of the slew stage's new buffers::

    u_writer/wire7726/Y            BUFx16f_R    58.4 fF    47.1 ps
    u_writer/eco_slew_buffer_57817 BUFx12f_R    65.8 fF   362.1 ps   (wire from wire7726 included)
    u_writer/place3418/Y           BUFx2_L      27.8 fF   451.4 ps   (wire from the new buffer included)

The stage had placed the buffer at its 15 loads' centroid, after a BUFx16f that had no larger size:
the routed wire to the centroid and the wire on from it are each long and slow. Sign-off was not
run on run 19. The stage now leaves a buffer of the largest size alone, and puts any new buffer
beside its driver, where it drives the net's old wire, with 40 ps of setup room asked for. That
version has not been run (see below).

Slice run 20: the station roots on the VSS straps
-------------------------------------------------

Slice run 18's voltage table on VSS puts its worst cells on one row, y = 17.55 um::

    clkbuf_0_clknet_tile_u_station_gated_clk_west0        8.532  17.55  2.846 mV
    u_keep/g_bf16_group[3].u_top_two/u_compare_13/_067_    8.154  17.55  2.784 mV
    clkbuf_4_13__f_clknet_tile_u_station_gated_clk_west0  7.398  17.55  2.659 mV

The root buffer, a BUFx16f from x 7.938 to 9.126 um, stands midway between the M5 VSS straps at
x 5.916 and 11.316, with a leaf buffer of the same tree abutting it. The root buffer of tile west2
reads 2.304 mV. ``flow/common/eco_strap_move.tcl`` centres the root buffers of the station's three
tiles on the nearest M5 VSS strap in their rows, holds them there, and lets the cells within 2 um
move aside in legalization; the nets of every cell that moved are routed again. All three went to
x 5.346 um, under the strap at 5.916; 474 cells round them were left free. Run 20 has run 19's
settings besides.

Run 20 (a trial from run 18's swapped database, with the routing started at its second attempt's
state: the SDFHx1 pin that stopped runs 17 to 19 in the retouch list) routed to zero violations.
Its report after routing: setup -309.0 ps at SS on 205 endpoints, hold +6.4 ps at FF, 120 slew
misses; the same centroid buffers caused it. Sign-off was not run on run 20, so the effect of the
strap move on the drop is not measured.

What is left
------------

- Slice run 21, with the slew stage's buffers beside their drivers, was started and stopped before
  its repair finished; it has no results.
- The recorded slice sign-off is still slice run 17's. Of run 17's misses, run 18 showed the
  port register skew fixed (clock cells kept); the output path, the slew pins and the drop remain.
- ``build/slice`` holds run 19's database, which must not be used for the top: the top's records
  stay on top run 23 with slice run 17.
