Top runs 6 and 7, slice run 5: the reset corridor and the shared budgets
========================================================================

Top run 1 missed by 518 ps on the raw reset's way to the far slices' read ports. Three changes
followed, all in the flow and the constraints.

The top now lays a chain of eight BUFx12f buffers in the corridor, one under each slice's reset pin
and one midway to the next (about 80 um apart), in its global-placement hook, and runs a setup repair
after detailed placement. A repair alone, tried first on run 1's database, stopped at -101 ps with
buffers about 150 um apart and one stage of 164 ps.

The slice's SDC now gives ``rst_n`` an arrival of 350 ps, the top's share of the trip along the
corridor, and bounds the way from ``rst_n`` to ``rd_ready`` and ``rd_rvalid`` at 915 ps (the period
less the setup uncertainty, as the top times it), which leaves 150 ps inside the slice. Its read
inputs arrive at 370 ps and its read outputs are due at 415 ps, so that the top keeps 40 ps for its
port buffers. The slice's own detailed-placement hook now runs a setup repair as well.

The slice views for the top also carried the slice's unbuilt clock paths (281 ps minimum and
3,245 ps maximum, the raw clock net and its unbuffered gates), which the top on ideal clocks took off
every arc at the slice pins. That alone caused the ``rd*_addr[8]`` and ``rd*_valid`` misses. The
views now set those paths to 0 while the slice has no clock tree, and stop with an error if the paths
are not found.

======================  =========  =========  ======================================================
run                     WNS (ps)   TNS (ps)   worst path
======================  =========  =========  ======================================================
top 1                   -518.2     -4,837     rst_n to rd3_rvalid
slice 5                 +1.0       0          rst_n to rd_rvalid (149.5 ps inside the slice)
top 6 (old views)       -37.8      -257       rd*_addr[8]
top 7                   -22.4      -43.1      rst_n to rd3_rvalid, then error tag to the reorder store
======================  =========  =========  ======================================================

The tool's own lines, top run 7::

     1   11.86   15.36   40.76   70.36 v reset_corridor_03478/Y (BUFx12f_ASAP7_75t_SL)
     1    1.30   11.56   44.04  390.53 v reset_corridor_73471/Y (BUFx12f_ASAP7_75t_SL)
     1    1.50   12.30  153.15  543.69 v u_slice3/rd_rvalid (sgu_slice)
     1    4.09   10.97   18.50  562.19 v output3454/Y (BUFx6f_ASAP7_75t_SL)
                        915.00 max_delay  -375.00 output external delay  ->  -22.37 slack (VIOLATED)

The corridor takes 391 ps against the 350 ps that the slice's budget assumes, about 48 ps for each
80 um stage, most of it the buffers' own delay. The top is within the trial's aim of -47 ps but not
closed. Repeaters of inverter pairs, or moving ``rst_n`` nearer the middle of the west edge's reach,
are the next steps; neither was tried. The register paths that missed by 36 ps in run 1 (the error
tag into the ERROR register and the reorder store's write enable) are at -2.0 ps after repair.

Cells: the slice synthesized to 33,826 and placed to 31,984 plus taps, with 4 SLVT cells; the top
placed to 25,222 cells with 8.4% SLVT. Hold, the FF corner and the clock trees were not run.
