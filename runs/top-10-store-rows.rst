Top runs 17 and 18: the reorder store in rows, and a tree without non-default rules
==================================================================================

Top run 14 stopped its router after the first iteration with 20,541 violations, 18,676 of them in
the top region, and that iteration alone took 64 minutes on 7 threads. Its violation map
(``runs/top-09-violation-map.rst``) put 82 of them at the register files' pin sides and halo gaps
and 48% in the bins of the scoreboard's slot registers, where 39% named a clock net and half of the
256 slot clock nets carried the tree builder's double-spacing rule. Runs 17 and 18 change both the
store's arrangement, as the corrected plan asks, and what the map pointed at.

Changes
-------

- The eight ``fakeregfile_64x64`` stand in back-to-back pairs (R0, pins west, then MY, pins
  east), two pairs along the south edge of the top region and two along its north edge. Each pin
  side faces a channel of rows. The width for one pin side is derived in the specification from
  the 208 signal pins and a third of the M3 and M5 tracks (12.97 um, set to 14 um); the channel
  between two pairs takes two pin sides. The region's spare width is shared out one, two and one,
  so the channels are 16.71, 33.42 and 16.71 um. The macro placement stops on a channel narrower
  than the pins need. ``mret_*`` enters between the rows.
- The index buffer stands under the first north pair, pins east, in the band between the rows.
- The clock tree is built with ``-apply_ndr none``. The trunk is the project's own and is not
  affected.
- Run 17 places at the committed density of 0.60, run 18 at 0.50.

The floorplan step prints the derivation::

    Store channels: 208 pins a side, 48.6 vertical tracks per um, 12.97 um needed, 14.00 um given
    Store pairs at x 16.686 and 66.852 um, rows at y 0.270 and 88.608 um, channels 16.710 um a side; index buffer at y 54.468 um

The first attempt at run 17 stopped at the placement check: ``place_macro`` moves a macro's origin
up onto the 0.048 um pin grid, which put the north row 16 nm above the last row. The north row is
now rounded down to that grid (y = 88.608 um).

Placement and global routing
----------------------------

At 0.60 the placer left the channels on the pins nearly empty and packed the band between the
rows. At 0.50 the cells spread into the channels. Bins are 5 um squares of the top region after
global routing's repair, cell area over bin area, macros left out.

=======================================  =============  =============  =============
figure (SS setup, FF hold)               run 14         run 17         run 18
=======================================  =============  =============  =============
placed, worst setup                      -17.6 ps       -18.8 ps       -21.8 ps
tree stage, worst setup                  -21.3 ps       -39.9 ps       -44.4 ps
global routes, worst setup               -136.9 ps      -113.5 ps      -99.5 ps
global routes, setup TNS                 -17,283 ps     -11,695 ps     -2,853 ps
global routes, worst hold                -37.7 ps       -31.0 ps       -10.9 ps
hold buffers                             3,227          2,831          2,540
overflow (edges)                         52             0              55 (53 on M6)
bins at 65% or more                      105            83             30
bins at 80% or more                      28             17             10
=======================================  =============  =============  =============

Run 18 was routed.

Detailed routing of run 18
--------------------------

The router ran without the cap of the committed flow's earlier state, on 8 threads. Its first
iteration took 10 min 42 s, against 64 minutes on run 14, and the count then fell as the slice's
does::

    [INFO DRT-0199]   Number of violations = 13594.
    [INFO DRT-0199]   Number of violations = 2520.
    ...
    [INFO DRT-0199]   Number of violations = 100.
    Viol/Layer          M6
    EOL                 11
    Metal Spacing       80
    eolKeepOut           9

==========  ==================  ==================================
iteration   violations          in the top region (violation map)
==========  ==================  ==================================
0           13,594              --
1           2,520               2,135
4           189                 --
15          134                 --
27 and 28   100                 0
==========  ==================  ==================================

Run 14's first iteration left 18,676 violations in the top region; run 18's second left 2,135
there and its 28th none. The map of iteration 28 (``scripts/route_violations.py --report
5_route_drc.rpt-28.rpt --expect 100``) puts all 100 on M6 at the slices' west and east edges,
51 in the channels and 49 just inside a slice's outline, each between a return-bus wire
(``bus<s>_data``) and a supply strap. The slices' bus pins are 32 nm tall M6 shapes on the tracks
next to the slice's M6 straps, and the straps are 0.288 um wide, for which M6 asks 0.072 um of
spacing (the tech LEF's spacing table) against 0.032 um for a thin wire. The slice's pin plan kept
each pin's track a pitch (0.064 um) from a strap, which leaves 49 to 71 nm, so the top's wire along
each such pin breaks the rule and no iteration can move it. The slice's own router and DRC did not
see it, since both the pins and the straps are fixed there.

The fix is in the slice's pin plan (``flow/slice/pins.tcl``): a pin's centre stays the spacing that
the layer asks beside a strap of its width, plus half the pin, from the strap. On slice run 12's
floorplan it moves the closest bus pin from 0.049 um to 0.073 um of a strap, with all 551 bits
still placed. The slice has not been rebuilt with it yet, so run 18 keeps its 100 violations.

Later iterations alternate between light passes of under a minute and full passes of about ten
minutes, none of which changed the 100. To reach the ECO and sign-off in the time left, run 18 was
routed again to the same state with the iteration count given on the command line
(``DETAILED_ROUTE_ARGS='-droute_end_iter 28 ...'``); the router repeats exactly at 8 threads. The
committed flow routes to the router's own limit of 64 iterations.

ECO and final
-------------

The threshold-swap ECO on the extracted routes, with the slice's final views, then had little to
do::

    ECO before: worst setup slack -66.33 ps, setup TNS -1582.83 ps, worst hold slack -7.85 ps
    ECO: 42 cells swapped to another threshold
    ECO after: worst setup slack 5.45 ps, setup TNS 0.00 ps, worst hold slack -7.85 ps

=======================================  ==================  ==================
figure (flow's own, extracted)           run 14              run 18
=======================================  ==================  ==================
setup before the ECO (SS)                -153.6 ps           -66.3 ps
threshold swaps                          323                 42
setup after the ECO (SS)                 -25.5 ps            +5.5 ps
hold after the ECO (FF)                  -85.1 ps            -7.9 ps
router violations                        20,541              100
=======================================  ==================  ==================

Run 14's hold fell by 51 ps in its ECO; run 18's 42 swaps left hold where it was. The final step
wrote the GDS with the slices merged (``6_final.gds``).

Sign-off
--------

``signoff run signoff/sgu_top.toml -D build=build/trial/top-i -D slice_views=build/trial/top-i/abstract-final
-j 10 --record`` took 43 minutes::

    SIGNOFF OPEN sgu_top (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical, levels

=====================================  ==============================  ==============================
check                                  run 14                          run 18
=====================================  ==============================  ==============================
setup, SS                              -25.5 ps (4 endpoints)          +5.5 ps, met at every corner
hold, FF                               -85.1 ps (755 endpoints)        -7.9 ps (9 of 15,961)
port register skew                     109.1 ps against 47.2           passes
clock-pin slew, TT                     90.7 ps on 18 pins              67.7 ps on 34 pins
pins over the slew limit, SS           227                             13
routing rule violations                18,116                          101, all on M6 at bus pins
routing shorts                         3,205                           58, north-edge rd ports
LVS shorts                             743                             1
DRC                                    1,836 markers, 20 rules         337 markers, 3 rules (sampled)
presetn's budget (sdc)                 open                            passes
=====================================  ==============================  ==============================

Two new causes show once the top region routes. The north-edge ``rd<s>_rdata`` ports are M5 pins
placed straight above their slice pins, and where such a pin stands on one of the top's M5 supply
straps it overlaps the strap's end at the core's top edge (58 shorts, one LVS short, and the M5
markers). The top's M7 straps are 0.8 um wide, more than M7's 0.64 um (M7.W.2). Neither is fixed
yet: the ports need to move off the straps' tracks or the straps to stop short of the pins, and the
M7 straps need to be split to 0.64 um with the drop checked again. The flat checks across both
levels were not rerun on run 18.
