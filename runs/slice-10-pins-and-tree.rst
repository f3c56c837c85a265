Slice runs 14 and 15: the new pin plan and tree to GDS
======================================================

Slice run 14 was the first full build of the pin plan that keeps the return bus's M6 pins the
wide-metal spacing from the supply straps, and of the clock tree rebuilt as a placed trunk over
tiles (slice run 13). It was built from a clean build folder. Its tree stage first stopped in the
pad step, since a stray bracket made each pad buffer's height a string::

    Error: cts.tcl, 90 can't use non-numeric string as operand of "-"
        while executing
    "expr {$y - [$master getHeight] / 2}"
        (procedure "clock_insert" line 4)

With that fixed, the tree put every tile's mean arrival within 9 ps of the latest (288.8 ps at SS
on the tree stage's estimate), with 225 BUFx12f pads. Both runs routed to zero violations.

Sign-off
--------

Run 14's sign-off (``--record``) ended SIGNOFF FAIL on two checks. The clocks check passed every
item and failed only on the pending row, which is removed. The static drop failed::

    FAIL  ir           0 of 2 items passed, 656 s
            fail drop/VDD: 1.0899 % (at most 0.4), 7.63 mV at clkbuf_pad_141 (129.168, 102.06)

All 98 cells over 0.4% stand at the top of the channel between banks 2 and 3, around bank 3's
clock buffer, where the pads of its tap were stacked. Slice run 15 puts the pads beside each tap's
driver, in BUFx4, and read 0.713%, again at bank 3's clock buffer. The channel's power shows why
that spot is left: of the 113 uW drawn there, 80 are in five BUFx16f clock buffers (the buffers
of banks 2 and 3, 24 uW each, and the root of a tile's tree), and the channel's rows, which end a
halo short of bank 3, reach an M5 strap only at x 124.85 um. The strap pair at 130.25 um stands
in the halo, with no via down to the rails::

    via5_6_120_288_1_2_58_322 124848   (3)   VIA45, VIA34, VIA23 at 124.85 um (26 each)
    via5_6_120_288_1_2_58_322 130248   (3)   none below M5 at 130.25 um

M5 straps at half the pitch, with BUFx4 bank buffers, were tried as slice run 16 and stopped in
its first routing iteration (20,122 violations, against 17,307 on run 15) to leave the machine to
the top; the fix is not built.

===========================================  =====================  =====================
figure (sign-off, recorded)                  slice run 14           slice run 15
===========================================  =====================  =====================
setup, SS                                    +12.4 ps               +8.6 ps
hold, FF / TT / SS                           -1.2 / -0.5 / -5.1     -10.3 / +4.9 / +11.0
hold endpoints missing (FF)                  1                      12
pins over the slew limit, SS                 182                    238
ports without a buffer                       scan_out[0] to [2]     scan_out[0] to [2]
clocks check (latency 294 ps, slew 30.5 ps)  pass                   pass
port register skew                           pass                   30.9 ps (limit 47.2)
static drop, VDD / VSS                       1.090% / 0.928%        0.713% / 0.753%
routing, DRC, LVS                            pass                   pass
power at TT on the workload                  59.5 mW                59.0 mW
verdict                                      FAIL (ir, clocks row)  FAIL (ir, clocks row)
===========================================  =====================  =====================

Slice run 12, the last recorded run before these, read hold -29.0 ps at FF, 440 pins over the slew
limit, 89.3 ps of clock-pin slew and 58.6 ps of port register skew, and 0.388% of drop.

The hold ECO
------------

The hold ECO with buffers (``SLICE_ECO_HOLD=1``) was run on a copy of run 14. On the extracted
wires it met hold at every corner with margin (+23.7 ps at SS, +17.0 at TT, +10.0 at FF, 263 hold
buffers) and added the scan-out port buffers, but its routing of the touched nets stopped::

    [ERROR DRT-1231] Pin u_banks/data\[321\]$_DFF_P_/SI does not have access point

The pin stood beside a new buffer and its net had kept its wire. Taking off the wires of every
cell within 0.3 um of a changed one as well (2,172 nets more at the top) did not cure it: the
top's copy stopped in the same way on ``u_scoreboard.captured_data[407]`` SI, and again with
the access points found afresh (``pin_access``) before routing. The ECO stays off at both levels
(``SLICE_ECO_HOLD`` and ``TOP_ECO_HOLD`` are 0). The slice's own copy with the neighbours' wires
taken off was stopped in its first routing iteration, for machine time, and has not been judged.

Not run: the fanout limit of 16 on the global routes for the slew misses, tried only with slice
run 16's grid, whose repair on the global routes then left -52.9 ps of setup.
