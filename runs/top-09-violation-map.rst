Top runs 14 and 16: where the router's violations lie
======================================================

Top run 14 (``build/trial/top-c``) is the committed flow's top, routed with the detailed router
stopped after its first iteration: 20,541 violations, nearly all in the top region at the die's
west end. The top region holds the reorder store (eight ``fakeregfile_64x64`` in a 4 x 2 block,
R0, pins on the west edge facing 4 um gaps) and the index buffer (``fakeregfile_128x64``) north of
it. Two causes had been named for the crowding: the pin sides of the register files, whose gaps
must take the pins of two stacked macros, and the dense cluster of the scoreboard's slot
registers south-east of the store. This record bins every violation by its place in the
floorplan to decide between them. It covers run 14 and top run 16 (``build/trial/top-e``, run 14
with a placement density of 0.50), whose first iteration left 18,826. No flow stage was run.

The violation map
-----------------

``scripts/route_violations.py`` reads the router's violation report and the routed database of a
run folder. It extracts the geometry with ``scripts/route_violations.tcl`` in one openroad
session (macros with their orientation and the box of their signal pins, cells with their pin
counts, rows, and the clock nets with their non-default rules), so no coordinate is written into
the script. To map a new top run, you give it the run's build folder::

    python3 scripts/route_violations.py --run build/trial/top-X

It takes ``5_route_drc.rpt``, ``5_2_route.log`` and ``5_2_route.odb`` from the folder's
``asap7/sgu_top/base`` subfolders. ``--report``, ``--log``, ``--odb`` and ``--expect`` name other
files or a count. The report's violation count must equal the router's last ``DRT-0199`` count in
the log, and every line of the report must parse as part of a three-line violation. Otherwise the
map stops with an error. Each violation is classified by the centre of its box, in this order:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Class
     - Place
   * - pin side (a)
     - within 2 um (``--reach``) of a register file's pin edge, on either side, along the whole edge
   * - gap between macros (a)
     - between two register files that face each other, and off every row (the halos)
   * - macro corner (b)
     - within 2 um of a register file's corner in x and y
   * - over a register file
     - inside a register file's outline
   * - north strip (d)
     - above the slices' north edge, and in the top region above the highest register file
   * - over a slice
     - inside a slice's outline
   * - logic (c)
     - the rest of the top region, by the cell utilization of its 5 um bin (cell area over row
       area). A bin that rows cover for less than a quarter is "few rows", since a single cell on a
       halo's edge reads as 100% there
   * - corridor, channel (e)
     - east of the top region, under the slices or between them
   * - elsewhere (f)
     - none of the above

The top region is x below ``sgu_top_region_width``, stored on the block by the outline step
(100.278 um in both runs). The script also lists the bins by the group that holds most of their
cells, with the share of their violations that name a clock net, the corners, and the worst bins.
The fault cases are in ``tests/cases/route_violations/``, run with::

    sh tests/cases/route_violations/check.sh

A small hand-written floorplan must map eight violations, one in each place class. A report cut
inside its last violation, one cut between two (seven against an expected eight) and one with a
damaged box line must each be refused::

    route-violations case complete: pass, 8 violations, 4 in the top region
    route-violations case truncated: refused, as it must: tests/cases/route_violations/truncated.rpt ends inside the violation that starts on line 22
    route-violations case short: refused, as it must: tests/cases/route_violations/short.rpt holds 7 violations, --expect counts 8
    route-violations case garbled: refused, as it must: tests/cases/route_violations/garbled.rpt line 18 is not a bounding box: '	bbox = (66.0000, 20.0000) on Layer V3'

On run 14's own report, cut to its first 40,000 and 39,999 lines, the map also stops::

    route-violations: ERROR /tmp/rv/cut.rpt ends inside the violation that starts on line 40000
    route-violations: ERROR /tmp/rv/cut3.rpt holds 13333 violations, build/trial/top-c/logs/asap7/sgu_top/base/5_2_route.log counts 20541

The cases are not part of ``make check``.

Run 14 and run 16
-----------------

The map's lines on run 14 (about 10 s, with one thread)::

    route-violations: read 20541 violations from build/trial/top-c/reports/asap7/sgu_top/base/5_route_drc.rpt
    route-violations: count matches build/trial/top-c/logs/asap7/sgu_top/base/5_2_route.log: 20541
    route-violations: wrote 13 macros, 35004 cells, 1937 rows and 890 clock nets to /tmp/tmp9jjclmc6/geometry.txt
    route-violations: layout sgu_top: die 739.692 x 116.972 um, top region 100.278 um wide, 9 register files, 4 sgu_slice
    route-violations:   u_scoreboard.u_store.g_shallow.g_part[3].u_regfile.u_macro fakeregfile_64x64 R0 at (64.499 21.456), pins west
    route-violations: total 20541 violations, 18676 in the top region (x < 100.278 um)

.. list-table:: Violations by class
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Class
     - run 14, die
     - run 14, top region
     - run 16, die
     - run 16, top region
   * - pin side (a)
     - 75
     - 75
     - 56
     - 56
   * - gap between macros (a)
     - 7
     - 7
     - 14
     - 14
   * - macro corner (b)
     - 929
     - 929
     - 734
     - 734
   * - over a register file
     - 16
     - 16
     - 14
     - 14
   * - logic, below 50% (c)
     - 951
     - 951
     - 3,593
     - 3,593
   * - logic, 50 to 65% (c)
     - 5,349
     - 5,349
     - 7,661
     - 7,661
   * - logic, 65 to 80% (c)
     - 6,385
     - 6,385
     - 2,225
     - 2,225
   * - logic, 80% and over (c)
     - 4,758
     - 4,758
     - 2,509
     - 2,509
   * - logic, few rows (c)
     - 206
     - 206
     - 106
     - 106
   * - north strip (d)
     - 131
     - 0
     - 106
     - 18
   * - channel (e)
     - 1,682
     - 0
     - 1,703
     - 0
   * - corridor (e)
     - 3
     - 0
     - 56
     - 0
   * - over a slice
     - 49
     - 0
     - 49
     - 0
   * - elsewhere (f)
     - 0
     - 0
     - 0
     - 0
   * - total
     - 20,541
     - 18,676
     - 18,826
     - 16,930

.. list-table:: Violations by layer
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - run 14, die
     - run 14, top region
     - run 16, die
     - run 16, top region
   * - M1
     - 21
     - 18
     - 21
     - 17
   * - M2
     - 8,696
     - 8,159
     - 8,726
     - 8,169
   * - V2
     - 108
     - 104
     - 108
     - 104
   * - M3
     - 5,317
     - 5,092
     - 4,592
     - 4,306
   * - V3
     - 427
     - 420
     - 350
     - 336
   * - M4
     - 3,520
     - 3,264
     - 2,903
     - 2,683
   * - V4
     - 363
     - 328
     - 270
     - 257
   * - M5
     - 1,502
     - 903
     - 1,261
     - 668
   * - V5
     - 89
     - 54
     - 90
     - 54
   * - M6
     - 421
     - 266
     - 428
     - 268
   * - V6
     - 24
     - 17
     - 24
     - 17
   * - M7
     - 53
     - 51
     - 53
     - 51

.. list-table:: Violations by type
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Type
     - run 14, die
     - run 14, top region
     - run 16, die
     - run 16, top region
   * - Lef58EolKeepOut
     - 7,001
     - 6,266
     - 6,573
     - 5,825
   * - Short
     - 4,026
     - 3,846
     - 3,717
     - 3,548
   * - Recheck
     - 3,864
     - 3,477
     - 3,596
     - 3,107
   * - Metal Spacing
     - 3,236
     - 2,835
     - 2,795
     - 2,448
   * - Lef58SpacingEndOfLine
     - 1,403
     - 1,329
     - 1,303
     - 1,234
   * - Lef58CutSpacingTable
     - 819
     - 750
     - 658
     - 604
   * - Cut Short
     - 192
     - 173
     - 184
     - 164

The logic bins of the top region, split into those where the slot registers
(``u_scoreboard.g_slot[*]``) are the most common cells and the rest. Each entry gives bins,
violations and violations per bin:

.. list-table:: Logic bins by cell utilization
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Utilization
     - run 14, slot-register bins
     - run 14, other bins
     - run 16, slot-register bins
     - run 16, other bins
   * - below 50%
     - 11, 146 (13.3)
     - 125, 805 (6.4)
     - 7, 390 (55.7)
     - 165, 3,203 (19.4)
   * - 50 to 65%
     - 15, 1,372 (91.5)
     - 113, 3,977 (35.2)
     - 42, 4,353 (103.6)
     - 118, 3,308 (28.0)
   * - 65 to 80%
     - 23, 3,915 (170.2)
     - 59, 2,470 (41.9)
     - 5, 1,522 (304.4)
     - 20, 703 (35.1)
   * - 80% and over
     - 6, 3,511 (585.2)
     - 19, 1,247 (65.6)
     - 3, 2,106 (702.0)
     - 11, 403 (36.6)
   * - all
     - 55, 8,944 (162.6)
     - 316, 8,499 (26.9)
     - 57, 8,371 (146.9)
     - 314, 7,617 (24.3)

The groups that lead the most violations, from the map of run 14:

.. list-table:: Run 14's logic bins by leading group
   :header-rows: 1
   :widths: 28 12 14 12 12 10 12

   * - Group
     - bins
     - violations
     - per bin
     - utilization
     - pins/um2
     - clock net
   * - ``u_scoreboard.g_slot[*]``
     - 55
     - 8,944
     - 162.6
     - 59%
     - 11.4
     - 39%
   * - hold buffers
     - 47
     - 2,030
     - 43.2
     - 73%
     - 15.1
     - 15%
   * - ``u_contexts.g_context[*]``
     - 39
     - 1,401
     - 35.9
     - 64%
     - 14.0
     - 18%
   * - ``u_reader.u_column_stream``
     - 18
     - 579
     - 32.2
     - 50%
     - 11.9
     - 17%

The ten worst bins of both runs all lie at x 65 to 90 um, y 5 to 25 um, and the slot registers
lead each of them. Run 14's worst, x 75 to 80 and y 15 to 20 um, holds 1,146 violations at a
utilization of 93%. The worst corner is the south-east one of ``g_part[3]``, the store's
south-east macro (234 of run 14's 929 corner violations), which borders that cluster.

Diagnosis
---------

The pin sides are not what stops the router. Within 2 um of a register file's pin edge and in the
halo gaps lie 82 of run 14's 18,676 violations in the top region. The three 4 um gaps between the
store's columns, into which the pins of two stacked macros face, hold 68 between them. With a
reach of 4 um (``--reach 4``), which also takes in the logic just west of the block, the pin sides
and gaps hold 424 and the corners 2,438, still a sixth of the total.

The slot-register cluster south-east of the store dominates. The 55 bins that it leads (about
1,400 um2) hold 8,944 violations, 48% of the top region's. Cell density is not what makes it bad.
Those bins are less full (59% mean utilization) and have fewer pins per um2 (11.4) than the bins
that hold mostly hold buffers (73%, 15.1), which carry a quarter as many violations each. At equal
utilization the slot-register bins carry 2 to 9 times the violations of the others. Run 16's lower
density emptied the dense bins, but the slot-register bins kept 8,371 violations, and at 50 to 65%
utilization they hold 104 per bin, against 28 elsewhere. Outside the cluster, violations do rise
with utilization (6 to 66 per bin on run 14), which makes density a second, smaller cause.

The wires that cross the cluster are the likely cause. 39% of the cluster's violations name a
clock net, against 15 to 25% in the bins that the next seven groups lead. One-off queries on run
14's routed database, not part of the map, found the slot registers' 64 clock gates standing
together at x 75 to 85 um, y 29 to 34 um, between the store's east edge and the cluster's north
edge. Of the 256 clock nets of the slots, 128 carry a non-default rule (double spacing), and 2,140
of the cluster's violations name one of them. The next run should therefore cut the wiring that
the cluster concentrates, for example by spreading the slot registers and their clock gates along
the store's south and east edges, rather than lower the placement density further.

Not checked
-----------

Every figure above comes from the first routing iteration alone, since neither run routed
further, and a violation is placed by the centre of its box. The bins use the routed database's
cells and rows, so they differ from the global-routed bins of ``runs/top-08-recorded-signoff.rst``
(other utilization classes, free area instead of row area). The clock gates' place and the
non-default rules were read once with ad hoc queries, and the map does not report them. No change
to the flow was made or tried.
