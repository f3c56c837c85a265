Slice runs 2 to 4: first placements at 943 ps
=============================================

Runs 2 to 4 took the slice through detailed placement (``3_5_place_dp``) at the SS corner with the
scan flops swapped in, clock gates, 5% derates and 28 ps of setup uncertainty, with placement
parasitics and ideal clocks.

Run 2 met timing with little to spare. The worst path ran inside the low half of the shift network,
where the lane distance was computed from the block count and then drove three mux levels of fanout
13 to 19 in the same cycle::

    worst slack max 15.9   (u_shift_low, register to register)

The RTL was changed to register the distance with the prefix sum (the prefix sum is now split over
two stages), which removed that path.

Run 3 had 38 slew violations, on nets whose drivers carry Liberty's default 4 ns limit, so repair did
not see them. The SDC now sets ``set_max_transition 320`` in both modes. Its worst path moved to the
scan enable, whose 471 ps budget meets a tree of about 300 ps to 5,000 loads.

The placement check in run 2 also found buffers added by resizing with no supply connection;
``global_connect`` now runs in both placement hooks.

=====  ==========  ===========  ========  =======================  ===========  =================
run    stage       WNS (ps)     TNS (ps)  cells (placed, no taps)  utilization  worst path
=====  ==========  ===========  ========  =======================  ===========  =================
2      3_5         +15.9        0         30,600                   51.2%        shift_low, reg to reg
3      3_5         +6.9         0         32,096                   51.0%        scan_en to SE
4      3_5         +77.9        0         32,023                   51.0%        scan_en to SE
=====  ==========  ===========  ========  =======================  ===========  =================

Utilization is the specification's (cells and taps over the core less the macros). Counting the
macros, run 4 is at 73.4% placed and 73.8% at the floorplan. In run 4 the worst register-to-register
path has +122 ps (keep stage) and the bus outputs +125 ps. Hold was not judged: with ideal clocks the
only misses (-7.9 ps) are at the chain heads.

Still open after run 4: one net in the prefix sum (an XNOR2x1 driving 38 loads) stays near 590 ps of
slew, which repair does not report; clock tree, routing and IR were not run.
