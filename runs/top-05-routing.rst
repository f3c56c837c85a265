Top run 11: the top on slice run 11's views, repaired on its global routes
==========================================================================

Run 11 is the committed top flow from synthesis on (``make top-grt``, then ``make top-route``), on
the views of slice run 11's tree database (``4_cts.odb``). Its ECO, final report and sign-off read
the views of slice run 11's final database (``abstract-final``, written one corner a session by
``make top-final-views`` in 1 min 14 s).

Placement and tree
------------------

Placed with scan, at SS: WNS -18.05 ps, TNS -37.65 ps. Slice run 11's buffered tree has more
latency inside the slice, so the top's registers are padded further to meet it::

    Clock: trunk of 8 buffers from x 125.7 to 668.2 um at y 4.5 um, the top's root at x 90.3 um
    Clock: top registers 6392, mean 618.7 ps, target 780.8 ps with 430.5 ps inside the slices
    Clock: clock_top_root padded with 8 buffers to 784.3 ps, target 780.8 ps
    Clock: clock_tap_u_slice3 padded with 11 buffers to 359.6 ps, target 350.2 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 22 hold buffers.
    worst slack max -38.24
    worst slack min -0.87

Global routing and its repair
-----------------------------

The top's post-global-route hook repairs on the global routes as the slice's does
(``flow/common/global_route_repair.tcl``). The stage took 9 min 48 s::

    Global route before repair: worst setup slack -128.90 ps, setup TNS -6023.18 ps,
      worst hold slack -48.12 ps, hold TNS -7095.04 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Global route repair: 1134 cells added
    Global route after repair: worst setup slack -105.30 ps, setup TNS -4773.84 ps,
      worst hold slack -29.14 ps, hold TNS -88.68 ps

The first global route left 59 gcell edges over, the second, after the repair, 455. The worst setup
path runs from ``u_scoreboard.error_tag[1]`` (clock at 892 ps at SS) to
``u_registers.latest_tag[6]`` (776 ps), 116 ps of skew against it, through a hold buffer
(``hold9760``, BUFx2 with three loads) that the tree stage put on a shared net. Next come
``rst_n`` through slice 3 to ``rd3_rvalid`` and ``rd3_ready`` (-102 ps). On this estimate the
insertion delay over both levels is 997.0 ps and the skew 272.2 ps at SS (the slices' registers
713.5 to 973.5 ps), against 600 and 100 ps.

Detailed routing
----------------

Detailed routing at eight threads: 22,658 violations after iteration 0, 8,406 after iteration 1
and 7,683 after iteration 2, about 33 minutes each, nearly all spacing, end-of-line and shorts on M2
to M4 (iteration 2: 657 shorts and 1,167 end-of-line keep-outs on M2). Top run 10 had gone the same
way (20,894 and 7,948). The run was not converging when the session's runs ended, so the top has no
routed database, GDS or sign-off run yet.

The global router's report after the repair points at the cause: of its 238 congested gcells, 235
lie at the north edge above slices 2 and 3 (x 350 to 700 um, y over 100 um), and their nets are the
slices' ``rd<s>_rdata`` bits and the port buffers' nets. Each slice's 512 read-data bits leave its
north edge and reach the top's ports through port buffers in the strip of six rows (1.62 um) between the slices and
the die edge. The next top run should be judged at global routing on that strip (its height, or the
port buffers' place), before detailed routing is started again.
