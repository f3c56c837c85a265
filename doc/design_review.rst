Design review
=============

This table keeps the faults that the reviews of the plan and the model checking
showed with a failing case, each with its fix and the test or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Two descriptors back to back with different start rows. No start row
       reaches a slice, so the second descriptor's lines land where the first
       left the pointers.
     - serious
     - The start rows ride the bus sideband with each descriptor's first line
       to a slice, and the top keeps a descriptor's fields until its last line
       is released.
     - back_to_back, read through all four ports
   * - DR-2
     - The oldest slot returns last. Its row is written at the edge at which
       the release reads it, and the release gets the line of 64 requests
       earlier.
     - serious
     - A slot is releasable only in the cycle after its write. A separate state
       serves the duplicate check.
     - pipeline model (make model), workload with data checked
   * - DR-3
     - All tiles of a block row go to one slice, which is then written every
       cycle. A read waits about 17 cycles and the release stops 9 cycles in
       28, about 670 lines per 1000 cycles.
     - serious
     - Tiles are dealt round robin. A waiting read sends a gap request west and
       the top leaves one release cycle empty for it. The one-slice rate is
       stated.
     - workload, one_slice (rate and longest read wait)
   * - DR-4
     - Two index lines released less than 8 cycles apart. The staging register
       still drains the first, and every data line behind the second waits,
       857 lines per 1000 cycles on a block-diagonal matrix of one-line tiles.
     - serious
     - The fetcher is granted at most once in 8 cycles.
     - block_diagonal
   * - DR-5
     - A slot turns around in the latency plus 4 cycles and in-order release
       holds it as long as the slowest older slot. At 60 cycles all 64 slots
       are busy, and 48 slots give about 750 lines per 1000 cycles.
     - serious
     - The turnaround is written out cycle by cycle, the depth is 64 to 96,
       and the depth is not used to chase size.
     - workload (at least 990), latency60, cell counts at synthesis and
       placement
   * - DR-6
     - ``rst_n`` falls just after an edge with ``desc_valid`` and
       ``desc_ready`` at 1. The synchronously reset ready is still 1 at the
       next edge, so a descriptor is taken and cleared at once (the same on
       ``mret_*``, ``rd*_*`` and APB).
     - serious
     - Ready and valid outputs are gated by their domain's raw reset, a listed
       exception. A read accepted before a reset is lost, as specified.
     - reset_main, reset_apb
   * - DR-7
     - A descriptor with no rows or no tiles releases no line, so its
       ``desc_done`` never comes and software takes the next pulse as its own.
     - serious
     - Each descriptor leaves a done token in order, and one without lines
       retires as soon as it is the oldest.
     - back_to_back with empty descriptors between normal ones
   * - DR-8
     - A slice 100 um tall leaves a 16 um strip under the 84 um macros
       (2,080 um2) for a pipeline that needs 3,600 um2 at 52%.
     - serious
     - The slice is at most 104 um tall, and the pipeline fills a full-height
       column beside the macro row (width as placed in DR-26).
     - slice floorplan and placement, floorplan check
   * - DR-9
     - Sign-off holds port registers within 5% of the period of their mean,
       while the plan let flops spread 100 ps.
     - serious
     - Each level's port registers are built to one target latency within a
       30 ps window, and the 100 ps covers the rest.
     - signoff timing (clocks) at both levels, flat skew and insertion script
   * - DR-10
     - The SRAMs alone draw about 2 W/mm2, and an ASAP7 mesh fed at a 50 um
       pitch drops about 1.3% at 1.6 W/mm2, so a 1.4% share for the top cannot
       close while the slice's 0.6% goes unused.
     - serious
     - The split is 0.4% for the slice and 1.6% for the top, and the bump pitch
       is a stated assumption checked by a first IR run.
     - IR run on the floorplan, signoff ir at both levels
   * - DR-11
     - The arbiter loads tag 63 into the request register while slot 63 is
       still free and grants it again in the next cycle, so two requests share
       a tag.
     - moderate
     - The slot is allocated at the grant.
     - mreq_stall
   * - DR-12
     - The kit's SRAM models OR a write into the old word, and the register
       file models have one address and one clock, so a reused slot or a
       wrapped row reads corrupt data.
     - moderate
     - Each wrapper carries the project's own overwriting model with the
       macro's real ports.
     - wrap, workload (slot reuse)
   * - DR-13
     - The index bank wraps after 256 line records while 2:4 lines fill the
       value banks only after 512.
     - moderate
     - The slice capacity is stated as 256 lines.
     - wrap, in 2:4 with both formats
   * - DR-14
     - The plan's utilization leaves the macros out and sign-off's counts them,
       which gives a much higher figure for the same layout.
     - minor
     - The definition is named and both figures are reported.
     - floorplan check
   * - DR-15
     - The corridor was drawn under the whole die while the top region is full
       height.
     - minor
     - The corridor runs under the slices only.
     - floorplan check
   * - DR-16
     - Two index lines released back to back, the second returned first. The
       second overwrites the staging register before the first is written.
     - serious
     - An index line is held at the head of the release until the staging
       register is free.
     - block_diagonal, mreq_stall (index lines returned in swapped pairs),
       pipeline model
   * - DR-17
     - A short descriptor after a long one completes first, and ``desc_done``
       pulses for it before the earlier one.
     - serious
     - Descriptors complete strictly in acceptance order.
     - back_to_back
   * - DR-18
     - Gap requests from ordinary short waits cost one release cycle each. With
       each slice written one cycle in four, the rate w solves
       w = (1 - w/16)^4, about 810 lines per 1000 cycles.
     - serious
     - A read requests a gap only after 8 cycles of waiting.
     - workload (at least 990)
   * - DR-19
     - Two descriptor entries held until release leave bubbles between short
       descriptors.
     - moderate
     - Descriptor contexts held from acceptance to retirement, eight of them
       (DR-21), and the shortest full-rate descriptor is stated.
     - back_to_back
   * - DR-20
     - Index records written in pairs lose the last record of an odd line
       count.
     - none
     - Not applicable. Records are one per 128-bit row and written on every
       line, and the index space then holds 256 line records, the stated slice
       capacity.
     - wrap, with odd line counts
   * - DR-21
     - Four contexts held from acceptance to the last release cannot hold the
       rate with descriptors of fewer than about 48 lines at the workload's
       latencies (2 tiles of 16 lines reach 798 lines per 1000 cycles).
     - serious
     - Eight contexts. The specification derives the shortest full-rate
       descriptor, and the workload uses descriptors of at least 64 lines.
     - back_to_back (26-line descriptors at least 990), workload
   * - DR-22
     - A descriptor with rows = 4095 and one tile makes the fetcher request 257
       index lines, one every 8 cycles, and the unit idles for about 2,000
       cycles.
     - moderate
     - None in hardware. The specification states the index fetch bound, and
       completion counts index lines.
     - modes (a descriptor of 2,100 block rows)
   * - DR-23
     - A descriptor with rows = 4095, 2,048 tiles and one line a tile needs 384
       index lines, 3,072 fetcher cycles for 2,048 data lines, and the rate was
       not stated.
     - minor
     - None in hardware. The same bound is stated, and such descriptors are kept
       out of the workload.
     - block_diagonal (400 one-line tiles with 51 index lines)
   * - DR-24
     - A descriptor with 1,028 tiles of one line puts 257 lines into slice 0,
       and its last record overwrites its first before ``desc_done``, with no
       error.
     - moderate
     - None in hardware. The interface states the limits for software (256
       lines and 1024 value granules of a descriptor in one slice).
     - wrap (a descriptor of 64 tiles of 16 lines puts exactly 256 lines into
       each slice)
   * - DR-25
     - With the clock split at the corridor's west end, slice 3's tap runs the
       corridor out and back and reaches 570 to 730 ps before the 600 ps limit,
       with the top's flops 130 to 240 ps early.
     - moderate
     - The split is placed near the middle of the slice row, between slices 1
       and 2, a rule for the clock tree that the specification states, and the
       slice taps are padded to the top's root.
     - top clock-tree run and the flat skew and insertion script (not yet run)
   * - DR-26
     - The pipeline column needs about 43 um at 52%, which leaves about 3 um of
       a 130 um slice for the pin channels of five macros.
     - moderate
     - The slice is 148.176 um wide as placed, with 46.5 um for the station and
       pipeline and two 8.64 um channels, and the die is derived again.
     - slice flow run 4 (floorplan and placement)
   * - DR-27
     - In the two cycles after raw ``rst_n`` rises, a ready register reset to 1
       is passed by the reset gate while the synchronized reset still holds the
       logic, so a read is accepted and lost.
     - minor
     - Fixed. Every ready and valid register resets to 0 and rises only after
       its own level's synchronized reset has released.
     - reset_main, reset_apb (a transfer in the first cycle after each reset)
   * - DR-28
     - An APB read whose acknowledge is captured just before a main reset
       completes OKAY with the cleared data, because the pclk view of the reset
       comes through a plain synchronizer.
     - minor
     - Fixed. The pclk view of the main reset asserts at once, and
       ``apb_slverr`` wins over a pending acknowledge.
     - reset_main (an APB read pending at each reset)
   * - DR-29
     - A new error and its write-1-to-clear at one edge, and ``DONE_COUNT``
       counting at retirement or at ``desc_done``, had no stated outcome.
     - minor
     - Settled in the interface specification. The new error wins, and
       ``DONE_COUNT`` counts with ``desc_done``.
     - apb (an error and its clear at one edge)
   * - DR-30
     - The run of one long block row into one slice cannot be built, because
       tiles are dealt to all four slices, so no run drives the gap path to its
       bound.
     - minor
     - The one-slice run is defined as back-to-back one-tile descriptors, which
       all go to slice 0, with slice 0 read whenever it is ready.
     - one_slice (rate and longest read wait)
   * - MC-1
     - A return with the tag of a request that is still in the request queue is
       taken as its line, and the real line is later dropped as a duplicate.
     - moderate
     - Fixed. A slot is GRANTED at the grant and ISSUED when its request
       completes, and a return is taken only for an ISSUED slot.
     - messages model run, bad_tags
   * - MC-2
     - A stray return captured on the edge that grants its tag is written into
       the new slot's row.
     - moderate
     - Fixed by the ISSUED state of MC-1.
     - pipeline-stray-at-grant and messages model runs, bad_tags
   * - DR-31
     - The slice's own testbench, written from the interface specification,
       expected the station to load every ``bin_*`` field at every edge, while
       the station register is clock gated by ``bin_valid`` as the clock plan
       gates every pipeline stage. On a cycle without a line ``bout_*`` kept
       the last line's fields.
     - minor
     - Settled in the interface specification. The fields hold on a cycle
       without a line and are meaningful only with ``bout_valid``. No design
       change.
     - slice bench, every run (the held fields are checked)
   * - DR-32
     - The top's strip north of the slices, six rows of height, holds the port
       buffers of the 514 read-port outputs of each slice in the four rows that
       it leaves for cells. Top run 11's global routing ended 455 gcell edges
       over after its repair, and its detailed routing did not converge (7,683
       violations after three iterations).
     - serious
     - The strip is 26 rows (7.02 um) high, which leaves 24 rows for cells. The
       die grows from 731.862 x 111.572 um to 727.596 x 116.972 um: the top
       region, whose width follows from the die height, narrows from 92.34 to
       88.07 um.
     - top run 12: global routing 0 edges over before its repair and 42 after;
       detailed routing as recorded in the run
   * - DR-33
     - The strip's height in rows is not its number of rows for cells. The
       slices' south edge is raised to whole M6 tracks (5.952 um), so their
       north edge (109.952 um) is off the row grid, and the core ends one row
       short of the die edge: six rows of height gave four rows for cells, and
       26 give 24.
     - minor
     - The specification's table of derived sizes states both figures. The
       flow's parameter stays a height in rows.
     - top run 12, rows counted on its placed database
   * - DR-34
     - The four slices and their port buffers are identical, and top run 12
       placed about 530 cells in the strip above each of them, yet top run 11's
       congestion sat above slices 2 and 3 alone. Other nets reach the strip
       there, or the later stages added cells there.
     - moderate
     - Not found. The counts stay within 30 cells of each other above the four
       slices after the tree stage and the repair on the global routes too (top
       run 12), so it is not the cells. The taller strip removed the overflow
       at global routing; the nets that crowded the strip above slices 2 and 3
       were not traced.
     - open
   * - DR-35
     - The power grid is built in the strip only at some heights: a strip of 20
       rows stopped the grid generator (PDN-0179).
     - minor
     - The strip is 26 rows, at which the grid is built. The height is not yet
       derived from the grid's strap pitch by the flow.
     - top run 12's floorplan (grid built)
   * - DR-36
     - The taller strip changes the top's outline after the outline was derived
       at the RTL freeze: the die grows 4.8% in height and 4.2% in area (85,107
       against 81,654 um2).
     - minor
     - The specification's outline table carries the new die, and the change
       is recorded with its reason (DR-32).
     - specification, floorplan section
   * - DR-37
     - Widening the top region does not by itself clear the crowded corner
       south-east of the reorder store. There, 638 scan flops of the
       scoreboard's slot registers take 46.5% of a 25 x 20 um area and other
       logic and clock buffers 33 to 39%; the 513 hold buffers (HB4xp67,
       0.102 um2 each) add only 10.5 points. The placer packs such a cluster
       to its density target whatever the outline, and with the macro block
       centred only half of the added width lies east of the block.
     - serious
     - The chains keep each clock gate's flops together, which took the top's
       hold buffers from 5,340 to 2,687 at the tree stage (top run 13). The
       region is sized at 42% (100.278 um). Whether the corner routes is
       judged on the first detailed-routing iteration, not assumed.
     - top runs 13 and 14 (the record gives the density and the violations
       by place)
   * - DR-38
     - Keeping a clock gate's flops together lengthens the scan wiring where
       the gates interleave: about ten hops and a return jump of 20 to 30 um
       for each of 64 slot gates, some 5,700 um more than the walk by place,
       in the area that failed routing.
     - moderate
     - Not changed. The chains cross 67, 77, 23 and 31 gate boundaries (top
       run 13's placement); the added scan wire is not yet measured.
     - open
   * - DR-39
     - A top region 12.204 um wider cannot shift the slices by that much: the
       slices stand on a 0.432 um grid, and 29 steps would make the channel
       west of slice 0 wider than 12 um.
     - minor
     - The flow already places the slices on the grid: slice 0 at 111.888 um,
       28 steps east, with an 11.610 um channel.
     - top run 14's floorplan
   * - DR-40
     - The die grows again after the outline was derived at the RTL freeze:
       739.692 x 116.972 um (86,523 um2), 6.0% over the freeze's 81,654 um2
       and 13.8% longer than the plan's 650 um.
     - minor
     - The specification's outline table carries the new die with its
       reason (DR-37).
     - specification, floorplan section

Review of the plan's corrections after the first full pass
-----------------------------------------------------------

The plan changed in three places after both levels had been through routing and
sign-off once: the top region's register files, the split of the insertion
budget, and the planned size. The changed plan was reviewed again against the
requirements alone, with worked cases. The review took the routing pitches at
four times ASAP7's drawn ones, and R-4 fails only at those; the drawn pitches
(M2 and M3 0.036 um, M4 and M5 0.048 um, M6 and M7 0.064 um) are used here.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-41
     - The release register is placed twice: at the region's east edge, and
       as read-data registers in every macro's channel. With both, the return
       path takes all 12 cycles; a second write-data register adds a cycle to
       a slot's turnaround, and 64 slots at 60 cycles of latency then give 985
       lines per 1000 cycles.
     - serious
     - No register is added. The channel registers are the return register
       (edge 0 side) and the release and staging registers (edge 1) of the
       RTL, placed by the placer; the plan's "release at the east edge" gives
       way to the channels.
     - ``make return-path`` (11 cycles); the latency60 bench run
   * - DR-42
     - The pin density does not fall unless the channel is wider than the old
       gap, and the plan gives no width. A channel between two pairs takes two
       pin sides (416 pins). A row of four pairs with its channels needs about
       116 um, more than the 100 um region.
     - serious
     - The width for one pin side is derived in the specification (208 pins
       over a third of the M3 and M5 tracks, 12.97 um, set to 14 um), the
       channel between two pairs is twice that, and the macro placement stops
       on a narrower channel. The pairs stand two to a row, one row along the
       south edge and one along the north edge.
     - top runs 17 and 18 (floorplan, global route, first routing iteration)
   * - DR-43
     - Depths above 64 use the 33.6 um macros, and a column of four pairs of
       those would need 134 um.
     - minor
     - The depth stays at 64 (DR-5). The two rows hold the taller macros too
       (2 x 33.6 um leaves about 49 um between the rows). Not run.
     - none; a change of depth needs a floorplan run
   * - DR-44
     - The nets that cross a pair (a west macro's read data going east, an
       east macro's write data coming from the west, about 142 nets) are not
       in the channel derivation. Over a macro only M5 to M7 are free.
     - minor
     - With the drawn pitches, M6 gives 437 tracks over a 28 um macro (32%
       used). The rows along the south and north edges leave the crossing to
       the band between them, where M2 to M7 are free.
     - global route of top runs 17 and 18
   * - DR-45
     - The plan changes the store and leaves the second cause of the first
       pass's routing failure, the slot registers' cluster at up to 97% in
       5 um bins, as it was.
     - serious
     - The violation map of top run 14 (``runs/top-09-violation-map.rst``)
       puts 48% of the top region's violations in the slot registers' bins
       and 82 at pin sides; 39% of the cluster's violations name a clock net,
       and half of the 256 slot clock nets carried the tree's double-spacing
       rule. The top's tree is now built without non-default rules, and top
       run 18 places at a density of 0.50.
     - top runs 17 and 18, violations by class
   * - DR-46
     - The budget of about 300 ps from the port to each level's entry has no
       trunk behind it: on the real 740 um die the farthest entry is at least
       640 um of trunk from the port when every tap is balanced.
     - serious
     - The split stands near the middle of the slice row, so the farthest
       entry is about 330 um from the split. The trunk's stage delays are to
       be measured on the rebuilt tree.
     - open: flat insertion script after the tree stage
   * - DR-47
     - If the top's own tree is more than about 70 ps faster than the
       slices', the rules leave no legal way to line the levels up: the top's
       tree may not be padded, and its tap has no room in the entry budget.
     - serious
     - The top's root tap may carry the alignment delay, inside the entry
       budget; one target arrival is shared by every level's port registers.
     - open: flat insertion script, sign-off's clocks check at both levels
   * - DR-48
     - 300 + 280 ps leaves 20 ps under 600 ps, less than the 5% late derate
       (609 ps).
     - minor
     - The project's flat script judges the late arrival with the 5% derate
       against 600 ps, so the split is written as limits of 290 ps to a
       level's entry and 280 ps inside it, 570 ps before the derate.
     - flat insertion script
   * - DR-49
     - "Within 30 ps of one target" lets one register sit 59.4 ps from the
       mean (99 registers at T - 30 ps and one at T + 30 ps).
     - minor
     - The specification already gives a window of 30 ps (target plus or
       minus 15 ps), so every register is within 30 ps of the mean.
     - sign-off's clocks check
   * - DR-50
     - Hold from the release register to slice 0's station at FF: about 20 um
       of wire against about 35 ps of OCV, uncertainty and hold time.
     - minor
     - The release bits in the store channels lengthen the hop to 50 to
       100 um; flat hold at FF covers it.
     - flat timing at FF
   * - DR-51
     - The size table does not add up: the corrected rows give 156,877 cells
       at first synthesis while the total still reads 110,000.
     - minor
     - The specification gives the counts at synthesis and as placed for each
       level and in total, against the requirement's 110,000.
     - specification, size section
   * - DR-52
     - The plan still gives the die as about 650 x 110 um.
     - minor
     - The specification's outline table has the die from the frozen slice
       outline, 739.692 x 116.972 um (DR-40).
     - specification, floorplan section

Faults found after the freeze
-----------------------------

A directed testbench run written from the interface specification found one
fault in the frozen RTL. The fix changes the RTL and the specification's rule
for retiring a descriptor without lines (``runs/bench-03-empty-burst.rst``).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-53
     - Eleven or more descriptors without lines in a row, then one with lines.
       Each empty descriptor retires two cycles after the reader passes it
       (DR-7), while the index fetcher takes four cycles for it, so the
       fetcher falls behind the oldest context and reads contexts that later
       descriptors have taken. A descriptor's list lines are requested twice
       or out of order, and at a lag of 16 the fetcher's pointer equals the
       tail and the unit hangs.
     - serious
     - A context retires only once the index fetcher has passed it, so the
       fetcher is never more than the eight contexts behind the tail.
     - back_to_back (its last phase), empty_burst
