Top runs 12 and 13: the first routed top, its sign-off, and the hold buffers
============================================================================

Top run 12's detailed routing had not converged in two sessions, so the top had no routed database
and no sign-off run. This record covers three things: a copy of run 12 routed with the router
stopped after its first iteration and taken through the ECO, the final stage and a full sign-off
run; the cause of the routing violations found on that copy; and top run 13, which changes the
scan order, the top region's width and the rows above the reorder store.

Run 12, routed for one iteration
--------------------------------

The copy started from run 12's global routes (``5_1_grt.odb``) with
``DETAILED_ROUTE_ARGS=-droute_end_iter 0 -drc_report_iter_step 1 -verbose 1``, which the committed
flow now sets in ``flow/top/route.mk``. The first iteration repeated run 12's figure to the digit::

    [INFO DRT-0199]   Number of violations = 20203.
    [INFO DRT-0267] cpu time = 06:05:23, elapsed time = 00:52:36, memory = 19169.28 (MB)

The ECO on the extracted wires and the slice's final views then closed setup by threshold swaps::

    ECO before: worst setup slack -73.56 ps, setup TNS -2653.06 ps, worst hold slack -8.59 ps
    ECO: 147 cells swapped to another threshold
    ECO after: worst setup slack 5.18 ps, setup TNS 0.00 ps, worst hold slack -8.59 ps

Where the violations are
------------------------

The router's report, binned by place, puts 18,500 of the 20,203 violations inside the top region
(x below 100 um), 12,766 of them between x = 60 and 100 um. Over the slices, the corridor and the
north strip there are a few dozen. In 5 x 10 um bins of the global-routed database, the cell
utilization of the free area reaches 90 to 96% south-east of the reorder store (x 60 to 85 um,
y 0 to 20 um), where single bins hold over 1,000 violations, and 80 to 93% along the west edge.
The south-east corner holds 638 scan flops of the scoreboard's slot registers, 513 hold buffers
and 168 clock buffers.

The top region held 5,340 hold buffers (HB4xp67) after the tree stage, for 5,087 endpoints that
missed hold at FF by up to 119 ps. Traced from each buffer to its load, 2,967 end on a scan input,
about 1,300 on input-port paths and 378 on the index buffer's write data. The scan hops need them
because the chains were stitched by place alone, so that neighbours hang on different clock gates,
and the top's registers spread over 177 ps of clock arrival at SS (706.8 to 883.6 ps). One such
hop at FF, from a staging register to a slot register::

    u_staging.staging[71]$_DFF_P_/CLK          480.67   (launch)
    u_scoreboard.g_slot[9].info[17]$_DFF_P_/CLK 611.54  (capture)
    hold9046, hold5041 (HB4xp67)                 75.71   added on QN to SI

The first sign-off run
----------------------

Sign-off ran in full on this database (``signoff run signoff/sgu_top.toml -D
build=build/trial/top-i0``, 86 minutes beside other runs). Its verdict was SIGNOFF FAIL with 9
checks passed; most of the failures were pending rows with nothing left under them. It found four
faults in the configuration and one in the floorplan, each of which was mended:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Finding
     - Change
   * - structure
     - 32 unread inputs: ``apb_enable``, ``apb_wdata[31:7]``, ``desc_data[127:122]``
     - listed under ``[[allow]]`` with their reasons (the access is taken in its setup phase, the
       registers are seven bits wide, the descriptor's fields end at bit 121)
   * - crossings
     - 605 crossings of the APB handshake without an entry, and ``rst_n`` reaching the slices' pins
     - entries for the two synchronizers, the held access and read data, the engine-alive flag,
       and the slices' reset (checked at the slice's level)
   * - slack
     - setup from ``scan_en`` in the functional mode, -714 ps at SS on 6,543 endpoints
     - ``flow/sdc/sgu_top_func_signoff.sdc`` holds ``scan_en`` at 0, as the slice's does; the false
       path into the slices' ``scan_en`` pins moved from the SDC into the flow
       (``flow/top/floorplan.tcl``), since under the case analysis it matches no path
   * - ir
     - 8.89% on VDD (62.2 mV at ``delaybuf_33_clk``, 43.2 x 78.3 um) against 1.6%
     - the VDD rail at 78.3 um, one row above the reorder store, had no via over the whole block:
       the store's M5 straps end at its halo and the top's begin at 78.82 um. The two rows there
       are cut over the block (``flow/top/macros.tcl``)

The presetn budget (sdc: 200.7 ps against the mean arrival where 250 ps is asked) stays open: the
SDC counts it from the clock's edge, since every path from it ends in a set_max_delay
``-ignore_clock_latency``, and sign-off's lock refuses ``against = "pin"`` for it.

A second run with the changes to the configuration (``--record``) confirmed them through its IR
check (structure and crossings pass, setup now meets in the functional mode) and was then stopped
to free the machine for run 13, so nothing was recorded. With those changes, the first run gives:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result on top run 12 routed for one iteration
   * - slack
     - setup met in both modes at every corner; hold -8.0 ps at FF (9 endpoints, ``scan_in[3]`` to
       a context register's scan input) and -0.3 ps at TT
   * - electrical
     - 104 pins over the slew limit at SS (worst 586 ps), one hold buffer over its capacitance
   * - clocks
     - port registers spread 71.6 ps at SS against 47.2 ps (737 of 6,388)
   * - routing, drc, lvs
     - the router's violations: 754 shorts at LVS, DRC rules M2 to M5 (corner and end-of-line
       spacing, bends)
   * - ir
     - 8.89% on VDD, before the rows above the store were cut
   * - passed
     - lock, size, design, equiv, coverage, bench, mutants, crossings, structure, exceptions,
       constrained, gatesim, rtl, power, macros, grid, parasitics, corners

The project's own checks on this database and slice run 12 (``make flat``, ``make scan-shift``
with the run's paths):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - scan shift, whole chip
     - pass: 21 chains (4 x 1,597 and 58 in the top, 16 of 1,237 to 1,238 in the slices), 347 s
   * - flat timing
     - fail: func SS setup -22.0 ps on 35 scan inputs in the slices' read ports
       (``u_slice0/u_read_port/entry_addr[17]``), timed at half a period in the functional mode;
       hold -29.0 ps at FF on 590 endpoints, the slices' own hold misses four times over
   * - insertion and skew
     - fail: 868.6 ps of insertion and 235.1 ps of skew at SS, against 600 and 100 ps
   * - IR, both levels
     - fail: 0.388% + 8.892% = 9.280% on VDD, against 2%
   * - SLVT share
     - pass: slice 0.30%, top 11.34%, chip 2.21%
   * - utilization
     - slice 51.52% at the floorplan (52% asked); top 18.77% (not a target)

Run 13: chains by clock gate
----------------------------

``flow/common/scan_stitch_domains.tcl`` now keeps each clock gate's flops together on a chain,
gates in the order the walk by place first meets them. The four ``clk`` chains cross 67, 77, 23
and 31 gate boundaries. With every other setting as run 12:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree stage
     - run 12
     - run 13
   * - endpoints missing hold before repair
     - 5,087
     - 2,424
   * - hold buffers in the top
     - 5,340 (545 um2)
     - 2,687 (274 um2)
   * - global routes after repair: setup, hold
     - -90.35, -2.62 ps
     - -87.15, -14.32 ps

The first routing iteration was no better: 6,191 violations at a fifth and 11,180 at half, against
5,174 and 9,408 on run 12, and it was stopped there. The placed density of run 13 still reaches 90
to 93% along the west edge, where the input-port hold buffers and the system ports' logic sit.

Run 14: a wider top region and the rows above the store cut
-----------------------------------------------------------

Run 14 is the committed flow from synthesis: the chains of run 13, the top region sized at 42%
(100.278 um, die 739.692 x 116.972 um, slice 0 at 111.888 um with an 11.610 um channel), the two
rows above the reorder store cut over the block, the functional SDC without the false path into
the slices (now set by the floorplan hook), and the router stopped after its first iteration. A
first attempt put a placement blockage over those rows instead; tap cells still went into them and
the placement check stopped the run (``DPL-0004``, three taps in rows 289 and 290).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - run 13
     - run 14
   * - hold buffers after the tree stage
     - 2,687
     - 2,555
   * - tree stage: setup, hold
     - -32.70, -11.74 ps
     - -21.25, -0.45 ps
   * - global routes after repair: setup, hold
     - -87.15, -14.32 ps
     - -136.90, -37.71 ps
   * - first routing iteration
     - 11,180 at half, stopped
     - 20,541 (63.7 min)

Setup on the global routes is led by ``rst_n`` to ``rd3_rvalid`` (-120.6 ps): the corridor is
longer by the wider region, and slice 3's pin is reached at 497.7 ps. Hold before the repair was
-73.3 ps at FF, from an address generator's register (clock at 529.6 ps) to a slot register
(722.2 ps): the top's own tree spreads its registers' arrivals by some 190 ps at FF.

The router's violations stay in the top region (18,677 of 20,541 left of x = 100.3 um, 1,484 in
the channel to slice 0, 380 elsewhere). The worst bins lie above the corridor south-east of the
reorder store (x 70 to 90 um, y 10 to 20 um), with 600 to 1,500 violations per 5 x 10 um bin at a
cell utilization of 78 to 87%. Only 58 hold buffers stand in the 40 x 20 um corner now; it holds
805 scan flops of the slot registers, 414 OA33 and OA22 gates and 171 clock buffers. So the
cluster, not the hold buffers, sets the crowding, which is what DR-37 predicted; a density cap on
that corner (a partial placement blockage or cell padding for the slot registers) and a better
balanced tree inside the top are the next candidates, judged on the first routing iteration.

The ECO's threshold swaps took setup from -153.57 to -25.54 ps on the extracted wires and left
hold at -85.06 ps (it swaps for setup alone). Sign-off's timing, electrical, IR, routing and LVS
checks were then run alone on run 14 (``--only slack,ir,clocks,electrical,lvs,routing``), not the
whole command, since a full top run takes about 90 minutes:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - run 12, routed for one iteration
     - run 14
   * - setup, SS
     - met
     - -25.5 ps (4 endpoints)
   * - hold, FF
     - -8.0 ps (9 endpoints)
     - -85.1 ps (755 endpoints)
   * - slew, SS
     - 104 pins over
     - 227 pins over
   * - IR drop, VDD
     - 8.89%
     - 1.03% (passes; VSS 0.83%)
   * - LVS shorts
     - 754
     - 743

The cut rows removed the IR drop. Hold got worse with the wider region and the tree that goes with
it, and the ECO does not repair hold; the slice's four-session ECO (``SLICE_ECO_HOLD=1``) is the
model for a top hold ECO. The whole sign-off command was not run on run 14, so its DRC, the flat
checks and the record are still those of run 12.
