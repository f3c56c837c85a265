Top runs 8 and 9: scan and the clock trunk (trial views)
========================================================

Both runs used slice views written from slice databases that are not final: placement took the
views of slice run 5's placed database (through ``TOP_SLICE_SOURCE``), and the tree stage took the
views of slice run 8's tree database (``TOP_SLICE_CLOCKED``), with placement parasitics. They were
run in a build folder of their own, so the figures judge the top's scan and tree scripts, not the
final top.

Run 8: scan and placement
-------------------------

The top's 6,446 functional flops are swapped for scan flops after the floorplan and stitched by
location after global placement. The ten reset synchronizer flops with an asynchronous reset
(``DFFASRHQN``) have no scan twin and stay off the chains::

    Scan: chain 0 on clk has 1597 flops in 2 rows
    Scan: chain 1 on clk has 1597 flops in 4 rows
    Scan: chain 2 on clk has 1597 flops in 4 rows
    Scan: chain 3 on clk has 1597 flops in 4 rows
    Scan: chain 4 on pclk has 58 flops in 2 rows
    Scan: 6543 loads of scan_en behind a tree of 341 buffers
    Scan check: 6446 flops on 5 chains, each in its own clock domain

Placement repair had first strung ``scan_en`` into a chain of buffers to its 6,543 loads (829 SE
pins failing, TNS -11.6 ns); the floorplan hook now builds a four-way tree behind the port. Placed
timing at SS: WNS -19.18 ps, TNS -38.37 ps, on ``rst_n`` through slice 3 to ``rd3_rvalid`` and
``rd3_ready`` (the same paths as top run 7).

Run 9: the clock tree
---------------------

The tree stage places a trunk of eight BUFx16f buffers in the corridor from the ``clk`` port at the
south-east corner, builds the stock tree below the top's root, hangs the register files on the
register tree, and trims each slice's tap so that the slice's registers meet the top's mean. Hold
is repaired with the HB delay cells free and an 8 ps margin::

    Clock: top registers 6392, mean 609.2 ps, target 668.0 ps with 318.0 ps inside the slices
    Clock: clock_top_root padded with 3 buffers to 672.0 ps, target 668.0 ps
    Clock: clock_tap_u_slice0 padded with 0 buffers to 349.4 ps, target 350.1 ps
    Clock: clock_tap_u_slice3 padded with 11 buffers to 359.4 ps, target 350.1 ps
    [INFO RSZ-0032] Inserted 736 hold buffers.
    worst slack max 5.10
    worst slack min 6.01

===============================  =============  =============  ==========
clock pins, SS                   least (ps)     mean (ps)      most (ps)
===============================  =============  =============  ==========
top registers (6,392)            614.5          672.7          716.9
register file clock pins (9)     694.8          702.8          716.4
top port registers (4)           656.2          667.9          684.1
slice 0 registers (4,951)        595.1          667.4          857.9
slice 3 registers (4,951)        607.7          680.1          870.5
===============================  =============  =============  ==========

Insertion reaches 891.5 ps and the skew over both levels 283.2 ps at SS (691.1 ps and 294.5 ps at
FF), against the specification's 600 ps and 100 ps. The trunk to slice 0 crosses about 600 um from
the south-east port (about 350 ps), and the slice views give their own registers a spread of 260 ps,
wider than the 86 ps that slice run 7 measured in the slice's own session. Both limits stay open;
the port's position and the spread in the views are the first things to examine.

Run 9 at global route
---------------------

Global routing of run 9 with the platform's derate (about a quarter on every layer) ran 30 extra
congestion iterations, disabled the clock nets' non-default rules and began again; it was stopped
after 45 minutes in its second round. The slice's routing met the same behaviour (slice run 7) and
went through once the derate was lowered to a tenth and the remaining overflow was left to detailed
routing; the top's routing stage has not yet been given that treatment.
