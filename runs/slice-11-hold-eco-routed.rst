Slice run 17: bank clock buffers on the straps, and the hold ECO routed
=======================================================================

Slice run 17 was built from slice run 15's placed database (flow commit 15a8485) with two changes,
each aimed at one of run 15's sign-off misses.

The static drop
---------------

Slice run 15 read 0.71% (VDD) and 0.75% (VSS) against 0.4%, at bank 3's clock buffer at the top
of the channel between banks 2 and 3. The voltage table of its sign-off run put every one of the
worst cells on one row, y = 102.06 um, the row under the banks' clock pins::

    clkbuf_bank_u_banks_g_bank_3__u_sram_u_macro 129.1680 102.0600 0.695011
    u_read_port/_1669_                           129.4110 102.0600 0.695034
    output1517                                   129.6270 102.0600 0.695035
    ...
    clkbuf_bank_u_banks_g_bank_2__u_sram_u_macro 123.9840 102.0600 0.697308

The channel's rows run from x 123.282 to 129.870 um; the only M5 strap pair that crosses them is at
x 124.716 (VSS) and 124.908 (VDD), since the pair at 130.116 and 130.308 stands in bank 3's halo.
Bank 3's buffer, a BUFx16f drawing 23.6 uW, stood 4.3 um east of that pair along the rails. The
tree stage (``flow/slice/cts_pre.tcl``) now makes each bank's clock buffer a BUFx4, which drives
one macro pin, and centres it on the nearest M5 VDD strap whose span lies on the row below the
pin. The tree stage's log::

    Clock trunk: bank buffer clkbuf_bank_u_banks_g_bank_2__u_sram_u_macro at (124.908, 102.318), pin at x 122.244
    Clock trunk: bank buffer clkbuf_bank_u_banks_g_bank_3__u_sram_u_macro at (124.908, 102.318), pin at x 130.908

Sign-off's drop on slice run 17: VDD passes, VSS reads 0.406% at the root buffer of a station
tile's tree in the west column, ``clkbuf_0_clknet_tile_u_station_gated_clk_west0`` (8.532, 17.55).
The bank channel is no longer the worst spot.

The hold ECO's routing
----------------------

The hold ECO (``flow/common/eco_hold.tcl``) met hold before routing on slice runs 12 and 14 and on
top runs 18 and 21, and each time its detailed routing stopped with DRT-1231 in the second or
third iteration. The pins that stopped it, read from the cells in the placed database:

=============================================  ========  =====================  ============================
pin                                            cell      orientation, x (um)    offset from the VDD strap
=============================================  ========  =====================  ============================
``u_banks/data[321]$_DFF_P_/SI`` (run 14)      SDFHx1    MX, 124.254            -0.654 um
``u_read_port/rd_rdata[323]$_SDFF_PP0_/SI``    SDFHx1    MX, 124.254            -0.654 um
``u_shift_high/out_data[395]$_DFF_P_/D``       SDFHx1    MX, 96.606             -1.302 um
=============================================  ========  =====================  ============================

Each pin's net kept its old wire through the ECO: the router found no access point for it once it
ripped that wire up. The first two stand with the SI pin (124.715 to 124.844 um) under the VSS
strap's via stack. The routing session now runs from ``flow/common/eco_hold_route.sh``: on a
DRT-1231 stop it lists the pin, and the next attempt takes the wires off every net of every cell
that stands as that cell does (same master, orientation and offset from its nearest VDD strap),
all of which keep their guides. On slice run 15's placed hold ECO (a trial in its own build
folder) the second attempt routed to zero violations; on slice run 17 the first attempt stopped on
``out_data[395]/D`` and the second, with 23 cells of that class unwired (53 more nets), routed to
zero in 37 minutes. The hold ECO is now on by default at both levels.

Slice repair in the hold ECO
----------------------------

The trial on slice run 15 kept the ECO's ``repair_design``, which added 14 cells on the estimate
of their new wires. Once routed, setup at SS went from +8.8 to -26.9 ps and 163 pins stayed over
the slew limit, against 238 before::

    u_writer/wire7937/Y (BUFx16f_ASAP7_75t_R)   15 loads  63.47 fF    50.92 ps
    u_writer/place3422/Y (BUFx3_ASAP7_75t_L)    23 loads  21.94 fF   387.83 ps
    u_writer/place3422/A   slew 753.61 ps (limit 320)

So the slice's hold ECO leaves the slew repair off (``ECO_REPAIR_DESIGN=0``).

Results
-------

The flow's own figures after each stage, then sign-off's (slice run 17's recorded with
``signoff run --record``; its verdict is OPEN: every check that fails stands in ``signoff/pending``,
which names ir, slack, clocks and electrical):

==========================================  ======================  ======================
figure                                      slice run 15            slice run 17
==========================================  ======================  ======================
tree stage, setup / hold                    +8.5 / +3.7 ps          +8.5 / +3.3 ps
global route after repair, setup / hold     -12.1 / +1.3 ps         +4.5 / +4.2 ps
first routing iteration                     17,307                  16,931
routed and extracted, setup (flow)          --                      -35.8 ps
threshold swaps                             12                      20
after the swaps, setup / hold FF (flow)     +8.6 / -10.3 ps         -0.3 / -6.4 ps
hold buffers, routing attempts              none                    328, 2 (one DRT-1231)
after the hold ECO, setup / hold FF (flow)  --                      -0.1 / +7.9 ps
sign-off setup, SS, registers / ports       +8.6 ps                 +13.5 / -0.1 ps
sign-off hold, FF / TT / SS                 -10.3 / +4.9 / +11.0    +7.9 / +12.6 / +18.1
pins over the slew limit, SS                238                     263
capacitance                                 pass                    1 pin (hold7629, 23.1 fF)
ports without a buffer                      scan_out[0] to [2]      none
port register skew, SS                      30.9 ps                 54.1 ps
static drop, VDD / VSS                      0.713% / 0.753%         pass / 0.406%
verdict                                     FAIL                    OPEN, 24 passed
==========================================  ======================  ======================

The port register skew rose from 30.9 to 54.1 ps (u_station/bout_data[235] at 235.3 ps against a
mean of 289.4). The tree stage's arrivals of the station's tiles equal slice run 15's within 0.3 ps,
and the hold ECO moved bout_data[235]'s clock by 0.4 ps (read at SS on the extracted wires before
and after it). The clock path of that register at SS on the two final databases shows the cause::

                                           slice run 15             slice run 17
    clkbuf_entry/Y                         BUFx16f_L   33.35 ps     BUFx16f_SL  28.96 ps
    u_station/u_clock_gate/u_icg/GCLK      ICGx4_R    105.49 ps     ICGx4_SL    76.35 ps
    u_station/bout_data[235]/CLK                      288.52 ps                254.72 ps

The threshold-swap ECO of slice run 17 swapped both clock cells to SLVT
(``5_4_eco_swaps.txt``): the station's gated branch came 34 ps early. The ECO now keeps every cell
that drives a clock net (``set_dont_touch`` in ``flow/common/eco_timing.tcl``) and stops if one
changes. Rerun as a trial on slice run 17's routed database, the swap stage kept 674 clock cells,
swapped 18 cells and ended at the same -0.3 ps; that change was not routed or signed off.

What is left
------------

- The output path rst_n to rd_rvalid misses its budget by 0.1 ps at SS: an AND2x4 in u_read_port
  takes 70 ps into 0.74 fF. The ECO's setup sizing (``ECO_SETUP_SIZING=1``, used at the top) is
  not run on the slice.
- 263 slew pins, the worst on u_prefix's 38-load XNOR net; the fix on the global routes is not
  built.
- The drop of 0.406% on VSS at a station tile's root buffer, and the port register skew, whose
  fix (clock cells kept from the threshold swaps) is committed and not yet run through sign-off.
