Top run 14's recorded sign-off, the flat checks on it, and three trials on the top's misses
===========================================================================================

Top run 14 is the committed flow's top (``runs/top-07-first-signoff.rst``): the router stopped
after its first iteration with 20,541 violations, then the ECO's threshold swaps and the final
stage. Only sign-off's slack, IR, clocks, electrical, LVS and routing checks had run on it. This
record holds its full sign-off run, written to ``runs/signoff.csv``, the project's own checks
across both levels on it, and three trials aimed at its misses: a hold guard in the ECO, a lower
placement density with cell padding (top run 15), and a lower placement density alone (top run
16).

The full sign-off run
---------------------

``signoff run signoff/sgu_top.toml -D build=build/trial/top-c -D
slice_views=build/trial/top-c/abstract-final -j 8 --record``, with slice run 12's GDS and sign-off
report. It took 57 minutes beside two flow runs; the DRC deck was the last check to end (3,414 s).
Its last line::

    SIGNOFF OPEN sgu_top (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks,
    electrical, sdc, levels; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, placement, size, structure, grid, design, crossings, equiv, coverage, bench,
parasitics, corners, gatesim, macros, power, ir, rtl, exceptions, constrained, mutants, goals.
``record`` wrote 14 figures and compared none, as it does with ``--record``. The open checks, each
under its row in ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Sign-off's figures
   * - slack
     - setup -25.5 ps at SS (4 of 15,967 endpoints; a slot register to
       ``u_registers.line_count[31]``); hold -85.1 ps at FF (755 of 15,961), -54.5 ps at TT (197),
       -13.0 ps at SS (1), the worst from ``u_generator2.line_row[7]`` to
       ``u_scoreboard.g_slot[39].info[11]``; output hold -10.8 ps at FF on 5 read-data ports. Both
       modes alike
   * - clocks
     - port registers spread 109.1 ps at SS (941 of 1,741 over 47.2 ps; the latest,
       ``u_contexts.g_context[4].fields[19]``, 109 ps after the mean), 93.2 ps at TT and 83.9 ps at
       FF; clock-pin slew 90.7 ps at TT on 18 of 6,456 pins against 60 ps
   * - electrical
     - 227 pins over the 320 ps slew limit at SS, the worst 447 ps on ``hold5832/Y``
   * - routing
     - 18,116 violations in sign-off's count (3,205 shorts; end-of-line keep-out 6,924, 3,795 of
       it on M2); the router had reported 20,541
   * - drc
     - 1,836 markers over 20 rules from M2 to V6 (M4.S.2 398, M4.AUX.3 367, M4.S.1 258, M7.W.2
       237, V4.S.1-2-3 189, and fewer), all in the top region
   * - lvs
     - 743 shorts, from the router's violations
   * - sdc
     - presetn's input budget, 200 ps against the mean clock arrival at SS where 250 ps is asked
   * - levels
     - the slice's own sign-off run is OPEN, not PASS

The IR check passes on this database: 1.03% on VDD and 0.83% on VSS, against 1.6%.

The project's checks on both levels
-----------------------------------

``make flat`` with ``FLAT_TOP_*`` pointed at this run's layout, parasitics and report, and slice
run 12's sign-off inputs (``build/flat-14``); ``make scan-shift-top`` on the run's final netlist
with slice run 12's in each slice (``build/scan-14``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - flat timing
     - fail. Func SS setup -28.4 ps on 10 endpoints: scan inputs of the slices' read ports
       (``u_slice0/u_read_port/entry_addr[17]`` SI), timed at half a period in the functional mode,
       and the top's own ``u_registers.line_count[31]`` (-25.5 ps). Hold -85.1 ps at FF (1,435
       endpoints), -54.5 ps at TT (324), -13.0 ps at SS (14), in both modes. Shift-mode setup
       passes at every corner (+430.2 ps at SS)
   * - insertion and skew
     - fail: 922.2 ps of insertion and 289.3 ps of skew at SS (668.9 and 260.9 ps at FF) against
       600 and 100 ps. The latest sink is a slot register behind its clock gate
       (``u_scoreboard.g_slot[13].info[8]``), the earliest at SS a slice bank's clock pin
   * - IR, both levels
     - pass: 0.388% + 1.030% = 1.418% against 2%
   * - SLVT share
     - pass: slice 0.30%, top 13.23%, chip 2.40% of cells
   * - utilization
     - slice 51.52% at the floorplan (52% asked), 59.90% final; top 17.61% of its core at the
       floorplan and 21.47% final (not a target)
   * - scan shift, whole chip
     - pass: 21 chains (4 x 1,597 and 58 in the top, 16 of 1,237 to 1,238 in the slices), 3,386
       shift cycles, 306 s

Where the hold misses come from
-------------------------------

The ECO reads the routed, extracted database and repairs setup by threshold swaps alone
(``ECO_MODE=vt``), which keep every wire. Its own lines on run 14::

    ECO before: worst setup slack -153.57 ps, setup TNS -20196.19 ps, worst hold slack -34.17 ps
    ECO: 323 cells swapped to another threshold

Sign-off then reads -85.1 ps of hold at FF, so the swaps, which make cells faster at every corner,
cost about 51 ps of hold. The ECO now has an opt-in guard (``TOP_ECO_HOLD_GUARD=1``, which passes
``ECO_HOLD_GUARD=1`` to ``flow/common/eco_timing.tcl``): after the repair it swaps back every
swapped cell on a data path that misses hold, round by round. On a copy of run 14
(``build/trial/top-g``)::

    ECO hold guard: round 1, 58 swaps undone on paths that miss hold
    ECO hold guard: round 2, 0 swaps undone on paths that miss hold
    ECO hold guard: 58 of 323 swaps undone
    ECO after: worst setup slack -124.93 ps, setup TNS -9479.58 ps, worst hold slack -34.18 ps

The 58 cells sit on paths that are both setup-critical and hold-critical, so the guard trades 99
ps of setup for 51 ps of hold. Neither result passes, so the guard stays off and the committed ECO
is as run 14's. What is left, -34 ps on the routed wires, needs hold buffers, and so rerouting,
which the top's capped router does not yet give clean.

Top run 15: density 0.40 with a site of padding
-----------------------------------------------

The slot registers' corner is dense because the placer packs cells at its target density, not
because the top region is full. In 5 um bins of the free area, run 14's placement reaches 71%
(95th percentile 65%), and its global-routed database, after the tree, the hold buffers and the
repair on the global routes, 97% (95th percentile 85%, 27 bins over 80%). Over the region as a
whole the cells fill about 48% of the free area (4,111 um2 of cells in the top region on the
global routes, against about 8,650 um2 outside the macros). The flow placed at the platform's
``PLACE_DENSITY`` of 0.60.

Run 15 (``build/trial/top-d``) set ``PLACE_DENSITY = 0.40`` and one site of padding on each side
of every cell at global and detailed placement. At 0.40 the cells need more room than the region
has, and they spread into the corridor and the north strip along the slices. Setup after placement
fell from run 14's -17.6 ps to -280.0 ps (TNS -958 ns), with the slot registers' input paths the
worst (``u_scoreboard.g_slot[60].info[12]`` D). The run was stopped at placement.

Top run 16: density 0.50
------------------------

Run 16 (``build/trial/top-e``) is run 14 with ``PLACE_DENSITY = 0.50`` and no padding. (It was
started with ``-balance_levels`` on the tree builder as well, to balance the clock gates' subtrees
against the free registers; the builder reports the option obsolete, ``CTS-0132``, and the tree
stage was run again without it before routing, with the same figures.)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - run 14
     - run 16
   * - placement, after repair: setup worst, TNS
     - -17.6 ps, -36.8 ps
     - -16.9 ps, -39.3 ps
   * - placement: densest 5 um bin, 95th percentile
     - 71%, 65%
     - 60%, 56%
   * - global routes after repair: setup, hold
     - -136.9, -37.7 ps
     - -98.1, -40.1 ps
   * - global routes: densest bin, 95th percentile, bins over 80%
     - 97%, 85%, 27
     - 95%, 72%, 12
   * - detailed routing, first iteration
     - 20,541 violations
     - 18,826 violations (57 min at eight threads)

The first routing iteration's violations fell by 8%, and the worst setup slack on the global routes
rose from -136.9 to -98.1 ps. The router's report, binned by the 5 um bins of the global-routed database's
cell utilization (report entries, top region only):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bin utilization
     - run 14: bins, entries (per bin)
     - run 16: bins, entries (per bin)
   * - below 50%
     - 127, 1,760 (14)
     - 198, 4,127 (21)
   * - 50 to 60%
     - 67, 2,557 (38)
     - 119, 5,520 (46)
   * - 60 to 70%
     - 91, 4,566 (50)
     - 34, 1,732 (51)
   * - 70 to 80%
     - 32, 2,572 (80)
     - 12, 1,515 (126)
   * - 80% and over
     - 27, 4,120 (153)
     - 12, 1,359 (113)

Violations grow with a bin's utilization, but run 16 moved the cells out of the dense bins and the
violations followed them: bins under 60% hold 21 to 46 entries each, against 14 to 38 on run 14.
Cell density is therefore one cause and not the main one. The slice routes clean at 60% final
utilization with the same cells, so the next step compares the two levels' routing resources over
the logic: the top region's power straps and macro grid, its global-routing derate of a tenth, and
the clock and scan-enable trees' non-default rules (the slot registers' gated clock leaves and the
scan-enable tree's nets are among the nets named most often). ``PLACE_DENSITY`` stays at 0.60 in
the committed flow until that is known, so that the recorded run 14 remains the flow's result.
