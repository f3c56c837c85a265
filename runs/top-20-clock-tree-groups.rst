Top run 34: the register tree's far loads regrouped, the touch-up held to the flat input hold, and one routing fault repaired
===========================================================================================================================

What was wrong
--------------

Top run 33 (``runs/top-19-clock-pin-clearance.rst``), laid out again from placement after the clock
pin moved, missed clock figures over both levels that top run 32 had met: the insertion at SS
(609.3 ps against 600), the skew at SS and TT (102.3 and 116.2 ps against 100), and at FF it went
past the figures listed before (skew 134.7 ps against 110.0, flat hold -21.2 ps against -15.9).

Its own tree, routed and extracted (sign-off's parasitics, read at the top alone), showed where the
late sinks came from. The second-level nodes of the ungated register tree each drove 13 to 19 leaf
and register file clock buffers spread over some 50 x 60 um. At SS the loads of
``clkbuf_2_0_0_clock_top_root_net_regs`` (a BUFx16f at (32.6, 52.6) um) received the clock 13.2 to
51.7 ps after its output, the south-west leaves last; the loads of ``clkbuf_2_2_0`` (the register
files ``g_part[2]`` and ``g_part[3]`` and the buffer of the far register ``u_release.bus_valid``, 40 to
100 um to the south-east) 36.9 to 44.4 ps after it. Flat at SS the five sinks behind
``clkbuf_2_2_0``'s far loads were the five over 593.2 ps, the slices' latest (``bus_valid`` 609.3,
``g_part[3]`` 607.1 and 606.1, ``g_part[2]`` 600.0 and 598.7 ps); at FF 268 of the top's sinks were
more than 110 ps after the slices' earliest, all of them on the register tree's far leaves and
register files. A wire's delay changes little between the corners while the buffers speed up, so
at FF those wire-heavy paths came 25 ps after the top's mean. The tree stage's own estimate ordered
the loads alike (30 and 24 ps of spread at the two nodes at the slow corner), so the step could go
in before any wire is routed.

The worst flat hold path, ``mret_tag[2]`` into ``u_scoreboard.error_tag[2]``, was one whose cells the
touch-up had made faster for setup, judging hold on the sign-off constraints alone and so spending
the input hold that ``flow/top/port_hold.tcl`` asks for the flat mean.

Changes
-------

* ``flow/top/clock_tree_groups.tcl`` (commit 74aeb03), sourced by the tree stage after the register
  files are balanced: for each node of the top's trees that drives clock buffers, the loads whose
  clock comes more than 15 ps after the node's earliest load (slow corner, placement estimate) go to
  a new buffer of the node's cell, fed from the node's input net and standing among them. A change
  is kept only where the top's latest sink comes nearer the top's mean at one corner and goes
  farther at neither (or, at the slow corner, stays within the slices' own spread after their mean
  less 6 ps), and where the slew at the nets concerned rises by at most 5 ps.
* The top's touch-up (commit 74aeb03) no longer sets ``ECO_TOUCH_GUARD_SDC``: its setup step's hold
  guard judges hold with ``port_hold.tcl``'s input hold, as the hold ECO and its own hold step do.
  ``flow/top/port_hold_off.tcl``, the guard's file on top run 33, stays in the tree and no target
  reads it.
* ``flow/common/eco_route_repair.tcl`` and ``flow/top/route_repair.txt`` (commit b006884): a routing
  repair stage between the touch-up and the final stage (``make top-route-repair``), below.

The run
-------

The slice was not laid out again: ``make slice-final`` ran its ECO again with the current hold ECO
script (its stamp had changed with commits 2b749d0 and e247834), and the result equals slice run
26 byte for byte (``5_route.odb``, ``6_final.odb``, ``6_final.v``); the SPEF and GDS differ only in
their date stamps, and the SPEF with slice run 26's date was put back, so that the top's views,
whose stamps hash that file, stay as they were. Its sign-off with ``--record`` ended as before
(SIGNOFF OPEN, 27 passed, open: electrical; setup +4.1 ps at SS, hold +8.8 ps at FF) and left
``runs/signoff.csv`` unchanged.

The top kept top run 33's placement (``clk`` clear of the straps) and ran ``make top-final`` from the
tree stage, first in a work folder of its own and then again in the build folder from the ECO on,
which gave the same databases byte for byte (``5_8_eco_held.odb``, ``6_final.odb``, ``6_final.v``,
``6_final.def``).

* Tree stage (14 min): the step regrouped three nodes of the register tree: ``clkbuf_2_2_0``'s five
  far loads (the two register files and ``bus_valid``'s buffer, on ``clock_group_0`` at (81.4, 25.9)
  um), 15 of ``clkbuf_2_0_0``'s 19 loads (``clock_group_1`` at (15.8, 35.6) um) and the eight
  register file clock buffers on ``clkbuf_0`` (``clock_group_2`` at (64.7, 114.3) um). On its
  estimate the top's latest sink came from 48.2 to 36.8 ps after the top's mean at the slow corner
  and from 47.2 to 23.0 ps at the fast one; the stage's skew over both levels at the fast corner
  went from 128.4 to 102.2 ps (91.6 ps at the slow corner, unchanged, set by the slices). Setup
  -15.4 ps (TNS -60.1 ps against -100.9), hold +5.5 ps.
* Global routing (8 min): after repair setup -77.4 ps, hold -0.6 ps (top run 33: -82.7 and -26.6
  ps); its clock report gave 94.3 and 128.9 ps of skew over both levels at the slow and fast
  corners (top run 33: 113.7 and 162.3 ps).
* Detailed routing: 0 violations after 18 minutes.
* ECO: 46 threshold swaps (setup -67.2 ps before, on ``scan_out[20]`` behind slice 3's pads); the pad
  trim took 1, 3 and 4 pads off slices 1, 2 and 3; 23 hold buffers; the first routing attempt
  stopped with DRT-1231 on ``u_scoreboard.g_slot[11].info[20]``'s SI pin and the second routed.
  Its report: setup -6.4 ps at SS on 8 endpoints, hold +9.8 ps at FF with the raised input hold.
* Touch-up: 6 faster and 2 slower threshold swaps, none undone by its hold guard; setup +8.8 ps,
  hold +9.8 ps at FF, both on the raised input hold.

Sign-off on that database found one fault that the router's own check had passed: M4 spacing and
end of line at (72.444, 31.338) um between net ``_09724_``, whose M4 wire ended at x 72.501 um, and the
M4 pad of the VDD via stack under the M5 strap at x 72.332 to 72.452 um (routing: Metal_Spacing and
Lef58EolKeepOut; drc: the kit's M4.S.1 and the own deck's M4.S.1.any at the same place). Every other
check passed as below. The routing repair stage routes that net again with M4 blocked over (72.25,
31.20) to (72.65, 31.45) um; the router took four iterations and 15 minutes to end with no
violation. In the build folder the stage's first session wrote its database and then stopped on
its own script, whose comment had been edited while it ran. The touch-up's done marker was then
removed, and ``make top-final`` on commit b006884 ran the touch-up again from the hold ECO's
database (the same swaps), then the repair, which again took four router iterations and left no
violation, and the final stage; no earlier stage ran again.

Sign-off
--------

The top's sign-off on top run 34 after the routing repair (``--record``)::

    PASS  slack        48 of 48 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          4 of 4 items passed
    OPEN  levels       0 of 1 items passed
    SIGNOFF OPEN sgu_top (not signed off): 28 passed; open: levels

Setup at SS +8.6 ps (``mreq_ready`` into ``u_scoreboard.issued[54]``), +135.1 ps at TT,
+190.9 ps at FF; output setup +15.2 ps at SS (``u_slice0/scan_out[3]`` to ``scan_out[8]``); hold at
FF +9.8 ps, +17.1 ps at TT, +28.8 ps at SS; clock-pin slew 45.5 ps at TT (top run 33: 53.7);
port register skew 22.2 ps at SS (top run 33: 42.1 ps at FF; limit 47.2); static drop 0.859% on
VDD and 0.833% on VSS; 327.5 mW. The slice's sign-off (its ECO run again, equal byte for
byte) ended as before: SIGNOFF OPEN, 27 passed, open: electrical.

Flat over both levels (``make flat``, top run 34 with slice run 26)
-------------------------------------------------------------------

=====================================  ===============  ===============  ===============
figure                                 top run 32       top run 33       top run 34
=====================================  ===============  ===============  ===============
setup at SS                            -15.4 ps, 4      -13.1 ps, 4      -19.5 ps, 4
hold at FF                             -15.4 ps, 246    -21.2 ps, 212    -6.8 ps, 101
insertion at SS                        596.9 ps         609.3 ps         592.2 ps
skew at SS                             81.6 ps          102.3 ps         93.2 ps
skew at TT                             90.5 ps          116.2 ps         92.9 ps
skew at FF                             109.4 ps         134.7 ps         97.6 ps
IR drop, both levels added             1.632%           1.226%           1.190%
=====================================  ===============  ===============  ===============

``make flat``'s clock check passes at every corner: the insertion and skew over both levels are
within 600 and 100 ps at SS, TT and FF, where top run 33 missed at SS and TT. The latest sink is a
slice's at SS (``u_slice0/u_banks/address[22]$_DFF_P_/CLK``) and TT, and the top's ``u_scoreboard.g_slot[6]`` at FF, on a gated tree
that the regrouping does not touch; the earliest are the top's ``u_staging`` at SS and slice 3's
``u_prefix`` at TT and FF. The flat hold at FF misses by -6.8 ps on input ports into the top's
registers (``mret_data[217]`` into ``u_scoreboard.captured_data[217]`` first), within the figure
listed before this layout (-15.9 ps). The flat setup at SS is worse than top run 33's: the slices'
chain ends (``scan_out[12]`` from slice 1 first, then slices 2 and 3) and ``rd2_addr[8]`` into slice
2's banks, which the top's own sign-off meets; it is the pending row ``flat_timing``, as before.
SLVT is 12.89% of the top's cells and 2.46% of the chip's; the chip has 176,731 cells.
