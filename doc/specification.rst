Specification
=============

Salamanca-SGU is the sparse tensor gather unit of the shader core. It fetches
block-sparse tiles from the core's L1, compacts them, and leaves them in four
scratchpads that the tensor cores read. It is built in ASAP7 for a 943 ps clock
(1.06 GHz) at SS, 0.63 V and 100 C, and sustains one 64-byte line per cycle
(68 GB/s).

The design has two levels. ``sgu_top`` holds the shared logic and four instances
of one hardened partition, ``sgu_slice`` (``u_slice0`` to ``u_slice3``). The
whole design is about 110,000 cells and 29 macros as placed. The CSR list, the
prescaled column index and the prefix-sum compaction follow the reference
thesis, Sections 2.9, 3.3.3 and 3.3.7.

The ports, handshakes, registers and the outcome of every collision are in the
interface specification. This document gives the design behind them.

Conventions
-----------

Edges, cycles and transfers are counted as in the interface specification.

All figures in this document are derivations from the design's own rules or
estimates. Timing of the SRAMs rests on the kit's abstract models, which have a
typical view only (218 ps clock to output, 50 ps setup and hold), so every
figure that depends on it is marked as an estimate.

Units
-----

.. list-table:: Units of ``sgu_top``
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - APB interface and registers
     - APB3 slave on ``pclk``. Accesses cross to the main domain by a four-phase
       handshake, and the registers live in the main domain.
   * - Descriptor contexts
     - Four contexts. A descriptor holds one from acceptance until it retires.
   * - Index fetcher
     - Requests each context's row-pointer and column-index lines, in
       acceptance order, into two rings of the index buffer.
   * - Index buffer
     - One ``fakeregfile_128x64``. Words 0 to 63 are the row-pointer ring and
       words 64 to 127 the column-index ring, 8 lines each.
   * - Index staging
     - A 512-bit register that writes a released index line into the index
       buffer at 64 bits a cycle.
   * - Index reader
     - Walks both rings, gives every tile its block row, and deals tile k of a
       descriptor to address generator k mod 4.
   * - Address generators 0 to 3
     - Turn a tile into its line addresses. Generator k serves slice k.
   * - Request arbiter and request queue
     - One grant a cycle, round robin over the four generators and the
       fetcher. The slot is allocated at the grant. A two-entry queue drives
       ``mreq_*``.
   * - Return register and tag check
     - Captures ``mret_*`` every cycle and checks the tag in the next cycle.
   * - Slot table and reorder store
     - ``SCOREBOARD_DEPTH`` slots (64). Eight ``fakeregfile_64x64`` macros
       hold the lines, macro k holding bits 64k+63:64k, row = slot.
   * - Release
     - Reads the oldest slot once it is releasable, one line a cycle, into the
       release register (data) or the index staging (index).
   * - Done delay line
     - Twelve stages from a descriptor's retirement to ``desc_done``.

.. list-table:: Units of ``sgu_slice``
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Station
     - Registers the return bus at the slice's west edge and drives it on to
       the east edge.
   * - Keep mask
     - Builds the 64-lane keep mask and the kept granule count.
   * - Prefix sum
     - Exclusive prefix sum of the byte-lane keep mask.
   * - Shift network
     - Moves the survivors down in two stages (shifts of 1, 2 and 4 lanes, then
       8, 16 and 32).
   * - Writer
     - Rotates the packed granules to the value pointer, drives bank enables
       and rows, updates both pointers and builds the index record.
   * - Scratchpad banks
     - Five ``fakeram_256x128``. Banks 0 to 3 hold values and bank 4 the index
       records.
   * - Read port
     - Two-entry read queue, bank read, output register, wait counter and gap
       request.
   * - Gap lane
     - One register that ORs the gap request from the east neighbour with the
       slice's own and sends it west.

Descriptors and the CSR list
----------------------------

The interface specification defines the descriptor, the list in memory and the
rule that gives each tile its block row. The list is in the compressed-row form
of the reference thesis, Section 2.9, with tiles in place of elements. The row
pointers give the number of tiles before each block row, and the column indices
give each tile's column. Software prescales each column index, as the reference
thesis, Section 3.3.3, prescales its channel index, so that the address of a
line is one shift and one add.

Top pipeline
------------

Descriptors and index lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor waits in one of the four contexts from its acceptance until it
retires. One accepted during the drop window after a reset starts when the
window ends.

The fetcher serves the contexts in acceptance order. It requests a descriptor's
row-pointer lines and then its column-index lines, alternating between the
rings whenever both have a free line and lines remain. A ring line is taken at
the grant and given back when the reader has consumed or skipped it. The fetcher
moves on to the next context as soon as the current one's lines are all
requested. It is granted at most once in 8 cycles.

Index lines use slots and are released in request order like data lines. The
release puts an index line into the staging register, which writes word j of
the line into the buffer at the (j+1)-th edge after it is loaded. The staging
register takes the next index line at the edge at which it writes its last
word, and the release holds an index line at the head of the slots until then.
Index lines therefore leave the release at least 8 cycles apart, which the
fetcher's rate limit already provides in steady operation.

The reader keeps the current 64-bit word of each ring, so it can deal one tile a
cycle. It waits when the target generator's two-entry tile queue is full, and it
skips the rest of a descriptor's ring lines at its end.

Requests and the scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter grants one requester a cycle when the number of outstanding slots
is below ``min(SLOT_LIMIT, SCOREBOARD_DEPTH)``, the request queue has room and
the drop window is over. Slots are allocated in order at the grant, the tag is
the allocation pointer, and the slot's sideband (data or index, context, slice,
first line flags, block row, line, ring and ring line) is written at the same
edge.

A slot goes through the following cycle by cycle. L is the return latency, the
number of cycles from the edge at which ``mreq_*`` completes to the edge at
which ``mret_*`` completes.

.. list-table:: Slot turnaround
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - g
     - Grant. The slot is allocated (REQUESTED) and the request enters the
       request queue. ``mreq_valid`` is asserted.
   * - g+1
     - ``mreq_*`` completes (``mreq_ready`` = 1).
   * - g+1+L
     - ``mret_*`` completes. The return register captures tag and data.
   * - g+2+L
     - The tag has been checked. The line is written into row tag of the eight
       macros and the slot becomes RETURNED.
   * - g+3+L
     - The slot is releasable since the previous edge. If it is the oldest, the
       release reads it and the slot is free.
   * - g+4+L
     - The slot can be granted again.

A slot is releasable only in the cycle after its write because a 1R1W macro
returns the old word when it is read on the edge that writes it. A slot
therefore serves one line every L+4 cycles. Release is in order, so every slot
is held until the slowest older slot has been released, and at one grant a
cycle every slot is held for the largest latency in flight plus 4. One line a
cycle needs ``SCOREBOARD_DEPTH >= Lmax + 4``. With 64 slots this holds up to
60 cycles of latency, with no cycle to spare. Above that the rate is
64/(L+4) lines a cycle (985 lines per 1000 cycles at 61).

Returns and release
~~~~~~~~~~~~~~~~~~~

``mret_ready`` is 1 whenever the main domain is out of reset, so returns are
always taken at full rate. A return whose tag is ``SCOREBOARD_DEPTH`` or more,
or whose slot is not REQUESTED, is dropped and recorded in ``ERROR``.

The release reads the oldest slot at each edge at which it is releasable. The
read frees the slot. A data line goes into the release register with its
sideband, and the hop count set to its slice. An index line goes to the index
staging. The release leaves one cycle empty for each cycle in which its
registered copy of slice 0's ``gap_out`` is 1.

Done tokens
~~~~~~~~~~~

A descriptor is complete when all its lines are granted and released. Contexts
retire strictly in acceptance order, at most one an edge. The release of a
line is counted at the edge after its release read, and the oldest context
retires at the next edge once its last line is counted, that is two edges after
its last release read, or at the edge after its predecessor retires, whichever
is later. A descriptor without lines retires as soon as it is the oldest, but
not during the drop window. The retirement enters stage 1 of the 12-stage done
delay line and ``desc_done`` is stage 12, so it is asserted 13 edges after the
last release read at the earliest. The context is free again at retirement.

Slice 3 writes its last line 11 edges after the release read (next section),
so when ``desc_done`` is seen every line of the descriptor is in its bank.

Return bus and slice pipeline
-----------------------------

The return bus carries 512 data bits and 39 sideband bits east through the four
slices. Each slice registers the bus once in its station, at its west edge, and
drives it from that register straight to its east edge. A slice takes a line
whose hop count is 0 and passes the others on with the count decremented.

.. list-table:: Bus sideband
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - the cycle carries a line
   * - hop
     - 2
     - target slice at release, decremented at each station passed
   * - format
     - 1
     - 0 BF16, 1 FP8 E4M3
   * - mode
     - 1
     - 0 2:4, 1 zero-group
   * - first_desc
     - 1
     - first line of this descriptor for this slice
   * - first_tile
     - 1
     - first line of a tile
   * - row
     - 12
     - block row
   * - line
     - 4
     - line index in the tile
   * - value_row
     - 8
     - descriptor's value start row, meaningful with first_desc
   * - index_row
     - 8
     - descriptor's index start row, meaningful with first_desc

The station stores valid & (hop != 0) and hop-1 for the pass path, so the east
edge is driven from registers. The local path takes the line when valid and
hop = 0. One 512-bit data register serves both paths.

The requirement allows 12 cycles from the reorder read to the bank write in the
farthest slice. The design uses 11. Edge 0 is the edge at which the reorder
store samples the read address, and slice s has its station at edge S = 2+s.

.. list-table:: Return path, slice 3
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - 0
     - reorder store read
   * - 1
     - release register in the top
   * - 2 to 5
     - stations of slices 0, 1, 2 and 3
   * - 6 (S+1)
     - keep mask and kept count
   * - 7 (S+2)
     - exclusive prefix sum
   * - 8 (S+3)
     - shift network, shifts of 1, 2 and 4
   * - 9 (S+4)
     - shift network, shifts of 8, 16 and 32
   * - 10 (S+5)
     - granule rotate, bank enables and rows, pointer update, index record
   * - 11 (S+6)
     - bank write

Slice s writes at edge s+8. The spare cycle is kept for the bus. The bench
measures the bound with probes from the reorder read to the bank write.

Compaction
----------

The interface specification gives the compaction rules, the placement of
granules and the index record. The slice implements them in the five stages
of the return path that follow its station.

The keep-mask stage decides for each element whether it survives, and spreads
the decision over the element's byte lanes (two for BF16, one for FP8). In 2:4
mode it compares the four magnitudes of each group, and in zero-group mode it
ORs the non-sign bits of 16 elements. It also counts the kept granules.

The survivors' places come from the running count of survivors that the
reference thesis, Section 3.3.7, describes for its CSR compaction. The slice
takes it for all 64 byte lanes at once, as an exclusive prefix sum of the keep
mask. A survivor in lane i moves down by i less its prefix sum. The shift network
moves it through shifts of 1, 2, 4, 8, 16 and 32 lanes in that order, which
cannot collide, in two pipeline stages.

The writer rotates the packed granules to the value pointer, so that the
granules of one line always fall in different banks, and drives the bank
enables and rows. The value pointer advances by the kept count in the cycle the
line is written, so that loop is one 10-bit adder. The writer also builds the
index record, which is written on every line, including a zero-group line that
keeps no granule.

The index space holds 256 line records, and a slice holds 256 lines before its
index pointer wraps. That is the slice capacity. The value space holds 1024
granules, which is 256 lines of four granules or 512 lines of 2:4, so it never
fills before the index space. The unit never waits for the tensor core, and
software manages the scratchpad space.

Read port
---------

The tensor core reads each slice on its own port, whose data layout the
interface specification gives. The banks are single-port and a write always
wins. Reads are served in order from a two-entry queue, which a read bypasses
when the queue is empty. An unblocked read accepted at edge a reads the banks at
edge a itself, and its data is in the output register at a+2. The bank's 218 ps
access (estimate) leaves most of the cycle for the select between bank 0 and
bank 4 ahead of the output register. Because of the bypass, ``rd_valid`` and
``rd_addr`` reach the banks' pins in the cycle of acceptance, so the bank clock
pins count as port registers in the clock plan.

A read can wait as long as its slice is written every cycle. When the read at
the head of the queue was accepted 8 or more edges ago and is still blocked, the
slice raises its own gap request for one cycle, once for that read. Each slice's
``gap_out`` register is ``gap_in | own request``, so the request travels west one
slice a cycle, and the top leaves one release cycle empty for it. The empty
cycle then travels east with the bus and reaches every slice's bank stage as an
edge without a write, where the read is served.

For a read accepted at edge h into an empty queue of slice s, the bound follows
from the registers on the way.

.. list-table:: Longest read wait
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Edge
   * - blocked at h to h+7, own request raised
     - cycle before h+8
   * - ``gap_out`` of slice s
     - h+8
   * - ``gap_out`` of slice 0 (one register a slice)
     - h+8+s
   * - gap register in the top
     - h+9+s
   * - empty release (no reorder read)
     - h+10+s
   * - empty cycle at slice s's bank stage (s+8 later), read served
     - h+18+2s
   * - ``rd_rvalid``
     - h+20+2s

A read is therefore blocked at most 18+2s edges, that is 18, 20, 22 and 24 for
slices 0 to 3, and its data comes at most 20+2s cycles after acceptance, against
2 when it is not blocked. A read queued behind another counts its 8 edges from
its own acceptance. If it has waited that long when it reaches the head at edge
p, it requests at once and is served at most at edge p+11+2s. Requests from
several slices merge in the gap lane, and one empty cycle serves all of them,
because it passes every bank stage at each slice's own fixed time.

The read-wait figures depend on the exact edges of the wait counter, and the
one-slice run measures them.

Throughput
----------

Sustained rate
~~~~~~~~~~~~~~

The unit releases one line a cycle, 64 bytes at 1.06 GHz (68 GB/s), while the
scoreboard has a free slot and the generators have lines. Every release cycle
that is lost (an empty gap cycle, an index line held for the staging register)
moves every later release back by one cycle. At one grant a cycle the held time
of a slot then grows by one, and once the spare slots are used, every lost
release cycle costs one grant.

The rate is counted as the lines accepted on ``mret_*`` per 1000 cycles, index
lines included, over a window of at least 10,000 cycles that starts at the first
return and ends at the last request. The specification requires at least 990.

Shortest full-rate descriptor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor holds a context from acceptance until it retires. With four
contexts, descriptor i+4 can be accepted only after descriptor i retires, and
its first data line must be granted before descriptors i+1 to i+3 run out of
lines. Let N be the lines of a descriptor, index lines included, and D the
release delay from grant to release read (L+3 for the slowest line in flight).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Step
     - Edge
   * - first data grant of descriptor i
     - s
   * - last release read of descriptor i
     - s+N-1+D
   * - retirement of i, context free
     - s+N+D+1
   * - descriptor i+4 accepted
     - s+N+D+2
   * - its row-pointer line granted
     - s+N+D+3
   * - its column-index line granted (8 later)
     - s+N+D+11
   * - that line released
     - s+N+2D+11
   * - its first data line granted (5 later)
     - s+N+2D+16

The grants of four descriptors take 4N cycles, so full rate needs
4N >= N+2D+16, that is N >= (2D+16)/3. For the workload (latency up to 56,
D = 59) the shortest full-rate descriptor is 45 lines, for example one block
row with 11 tiles of 4 lines (44 data lines and 2 index lines). At 60 cycles of
latency (D = 63) it is 48 lines. A shorter descriptor stream runs at
4N/(N+2D+16) lines a cycle. The 5 cycles from the release of a column-index
line to the first data grant (staging, reader, tile queue and generator) are
the RTL's, and the back_to_back run checks the length at which the rate
holds.

Expected rates of the bench runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Run
     - Traffic
     - Expected
   * - workload
     - latencies uniform from 20 to 56, out of order, every read port busy one
       cycle in four, descriptors of at least 64 lines in every format and mode
     - 1000 lines per 1000 cycles less release bubbles, at least 990
   * - latency60
     - the same with every latency 60
     - 1000 less one line for each release bubble, since no slot is spare
   * - one_slice
     - one-tile descriptors of 16 lines (all go to slice 0), latency 16,
       a value read on port 0 whenever ``rd0_ready`` is 1
     - about 909 to 1000 lines per 1000 cycles (estimate), a read blocked at
       most 18 edges

In the workload, the 60-cycle turnaround at a latency of 56 leaves 4 of the 64
slots spare. Gap requests are rare, because tiles are dealt round robin and
each slice is written about one cycle in four, so a read is seldom blocked at
8 edges in a row. Index lines are granted at least 8 cycles apart and keep that
spacing at the release. The rate is therefore expected at the full 1000 less a
few lines.

Tiles are dealt round robin within each descriptor, so a stream reaches a
single slice only as a series of one-tile descriptors, which all go to slice 0.
Such a descriptor has 18 lines and sustains full supply only while
2D+16 <= 54, that is up to a latency of 16. With every data line going to
slice 0, a read port that always has a second read queued is served only by gap
cycles. The second read has waited 8 edges by the time it reaches the head, so it
requests its gap at once and is served 11 edges later. Each such read costs one
release cycle, so a stream into one slice runs at one line a cycle less one for
each read of that slice that needs a gap, at worst 10/11 of full rate (909 lines
per 1000 cycles) for slice 0. The two index lines of each one-tile descriptor
leave two cycles in 18 without a write in slice 0, which serve some reads
without a gap, so the one_slice run is expected between about 909 and 1000. The
run states the figure.

Clock plan
----------

``clk`` enters at the south-east corner, farthest from the scoreboard. A
corridor of standard-cell rows, 5.94 um high, runs under the slices from the top
region's east edge to the die's east edge. It carries a placed trunk on M6, at
double width and spacing, west to a balanced split under slice 1 at about
x = 335 um. The split feeds five taps, the clock pins of the four slices in the
middle of their south edges and the root of the top's own tree at the top
region's south-east corner. The split sits where the two longest branches, to
slice 3 and to the top's root, are equal at about 250 um, and the shorter
branches are padded to the same delay. SRAM clock pins are connected to the
register tree after it is built, so that they are balanced with the flops.

.. list-table:: Clock budgets
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Budget
   * - insertion delay, corner port to every flop and SRAM clock pin
     - at most 600 ps
   * - skew over both levels, every flop and SRAM clock pin
     - at most 100 ps
   * - port registers of each level, SRAM clock pins on port paths included
     - within a 30 ps window (target plus or minus 15 ps) around one target
       latency, the same for every level
   * - clock slew at the clock pins (typical)
     - at most 60 ps

Sign-off holds the registers on port paths at each level within 5% of the
period of their mean arrival. The 30 ps window keeps every level inside it with
margin, and the 100 ps covers the other registers. Each slice tap gets the delay
that puts its port registers on the common target.

.. list-table:: Insertion delay estimate (SS)
   :header-rows: 1
   :widths: 60 40

   * - Segment
     - Delay
   * - port buffer
     - 20 ps
   * - trunk, 315 um, BUFx12f about every 100 um
     - 100 ps
   * - branch, about 250 um
     - 90 ps
   * - slice tree, about 3,500 flops, clock gates included
     - 250 ps
   * - total, and the common target latency
     - 460 ps, target 470 ps

The estimate leaves 130 ps of the 600 ps budget. The first clock-tree run fixes
the target. Clock gates are ``ICGx*`` cells behind the project's wrapper, with
their test enable on ``scan_en``, and gate every pipeline stage, the release
register and the read output registers.

Floorplan
---------

The die is a long rectangle set by the L1 on one side and the tensor cores on
the other. The top region is at the west end, full height, with the descriptor,
memory and APB ports on its west edge. The four slices stand in a row to its east, each on the
north edge of the corridor, with a channel between each pair and between the
top region and slice 0.

Grid
~~~~

Rows are 0.27 um and sites 0.054 um. The vertical layers have pitches of
0.036 um (M1, M3), 0.048 um (M5) and 0.064 um (M7). All four slice origins lie
on the 1.728 um grid common to these pitches and the site, so one set of track
offsets serves all four instances. The slice's M4 and M6 track offsets are set
so that its tracks coincide with the top's at its placed height.

.. list-table:: Derived sizes
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Size
     - Derivation
   * - slice
     - 129.6 x 103.95 um
     - 2400 sites (75 x 1.728 um), 385 rows
   * - corridor
     - 5.94 um high
     - 22 rows
   * - die height
     - 109.89 um
     - 407 rows, slice and corridor
   * - slice pitch
     - 139.968 um
     - 81 x 1.728 um, the largest that keeps the channel at 12 um or less
   * - channel
     - 10.368 um
     - pitch less slice width
   * - top region
     - 89.856 x 109.89 um
     - slice 0 at x = 100.224 um (58 x 1.728 um)
   * - die
     - 649.728 x 109.89 um
     - slice 3's east edge at the die's east edge
   * - slice s origin
     - (100.224 + 139.968 s, 5.94) um
     - 100.224, 240.192, 380.16 and 520.128 um

Slice
~~~~~

Five scratchpads (16.72 x 84 um) stand upright in a row along the north edge,
under the read port, flush with it. The strip under them is therefore 19.9 um
high. Its 1,840 um2 cannot hold the compaction pipeline (about 1,850 um2 of
cells, which needs about 3,600 um2 at 52%). The station therefore sits at the
west edge and the pipeline fills a full-height column between it and the macro
row. The column has 3,435 um2 (54% for the pipeline), and the writer's bank
control spills into the strip, which also holds the read queue and the gap
logic.

.. list-table:: Slice columns, west to east
   :header-rows: 1
   :widths: 30 20 20 30

   * - Region
     - x (um)
     - Width (um)
     - Orientation, pin side
   * - station
     - 0
     - 4.32
     - ``bin_*`` and ``gap_out`` on the west edge
   * - pipeline column
     - 4.32
     - 33.04
     - full height
   * - bank 4 (index)
     - 37.36
     - 16.72
     - R0, pins west into the pipeline column
   * - bank 0
     - 54.08
     - 16.72
     - MY, pins east into channel A
   * - channel A
     - 70.80
     - 4.32
     - output registers of banks 0 and 1
   * - bank 1
     - 75.12
     - 16.72
     - R0, pins west into channel A
   * - bank 2
     - 91.84
     - 16.72
     - MY, pins east into channel B
   * - channel B
     - 108.56
     - 4.32
     - output registers of banks 2 and 3
   * - bank 3
     - 112.88
     - 16.72
     - R0, pins west into channel B, back at the east edge

Positions are snapped to the M4 track and site grids by the floorplan script.
Each value bank lies under its quarter of ``rd_rdata``, bank b under bits
128b+127:128b, with the quarters in ascending order from west to east. The
macros' M4 pins face the pipeline column or a channel, and two macros stand
back to back between channels. Every macro input needs about 50 ps of hold at
each corner (estimate from the typical view), and the channels leave room for
about five hold buffers an input.

``bin_*`` on the west edge and ``bout_*`` on the east edge are at the same
heights, so each channel crossing is straight. Over the macro row only M6 is
free for horizontal wires, so the bus is split between M6 there and M4 in the
strip. The table counts the horizontal wires at the cut over bank 4, the
busiest one, with about 10% of M6 taken by the power straps.

.. list-table:: Horizontal tracks at the cut over bank 4
   :header-rows: 1
   :widths: 45 25 30

   * - Wires
     - Layer
     - Load
   * - bus data 511:256, bank write data and controls (about 550), read data
       fanning out to the north pins (128)
     - M6 over the macro row
     - 934 of 1,180 tracks, 79%
   * - bus data 255:0 and the 39 sideband bits
     - M4 in the strip
     - 295 of 415 tracks, 71%
   * - index read data from bank 4 to channel A
     - M6 in the strip
     - 128 of 311 tracks, 41%

The station's flops sit at the heights of their pins, those of the strip's bits
partly in the foot of the pipeline column. The bus needs no repeater inside a
slice, because each station drives about 142 um of wire to the next one.

``clk``, ``rst_n`` and ``scan_en`` are on the south edge, over the corridor. The
read port and the four scan chains are on the north edge, straight under the
die's own pins.

Top region
~~~~~~~~~~

``mret_*`` enters on the west edge and the return register sits next to it. The
eight reorder macros (8.36 x 28 um) stand upright in a block in the middle, in
two rows of four columns at about y = 12 to 70 um, with their pins facing west
and a channel of about 3.2 um on the pin side of each column. The index buffer
(8.36 x 33.6 um) stands upright, pins west, beside the address generators north
of the scoreboard, at about y = 74 to 108 um. The release register sits at the
region's east edge facing slice 0, and the gap register beside it.

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area, taps included and fill left out, over
the core area less the macros' area, on the scan-inserted netlist at the
floorplan. The slice outline is set at RTL freeze to give 52%.

.. list-table:: Slice utilization at the estimate
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - core area
     - 13,472 um2
   * - macro area, five banks
     - 7,022 um2
   * - core less macros
     - 6,450 um2
   * - standard cells at 52%
     - 3,354 um2 (24,000 cells at 0.14 um2, estimate)
   * - sign-off's figure, macros counted
     - 77%

The README names the definition and gives both figures.

Power
-----

Slices use M1 and M2 rails and M5 and M6 straps, with their supply pins on M6.
The top adds M7 straps that land on the slices' M6 pins, and an M8 and M9 mesh
fed at the bump sites that the integration notes assume.

The static IR drop of 2% a rail (14 mV at 0.7 V) is split as 0.4% for the slice
and 1.6% for the top, because the drops add and the top carries the whole die's
current. The slice's grid only spreads current over a few microns from its M6
pins, which M7 straps feed across its whole area, while the top's mesh spreads
it between bumps 50 um apart.

.. list-table:: Power estimate
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - ``fakeram_256x128``, 20 banks at 6 mW
     - 120 mW
   * - ``fakeregfile_64x64`` and ``fakeregfile_128x64``, 9 at 3 mW
     - 27 mW
   * - SRAMs over the die (0.0714 mm2)
     - 2.1 W/mm2
   * - logic, about 110,000 cells (estimate)
     - about 140 mW
   * - whole die
     - about 290 mW, 4 W/mm2

The SRAM powers are the ones the specification sets for the IR analysis. An
ASAP7 mesh to M9 fed at bumps 50 um apart drops about 1.3% at 1.6 W/mm2, which
scales to about 3.3% at 4 W/mm2. The top's mesh must therefore be about twice as
dense in M8 and M9 as such a mesh, or the bumps closer (about 35 um). The
first IR run on the floorplan decides which, and its figure is an estimate until
the SRAMs have real power views.

Slice port budgets
------------------

The slice is closed alone against these budgets and then in flat timing across
both levels on extracted parasitics. Budgets count from the mean clock arrival at
the slice's registers, in ps of the 943 ps period. The maximum is the input or
output delay for setup and the minimum the one for hold. They rest on the
following estimates at SS with 5% OCV.

.. list-table:: Delay estimates
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Estimate
   * - flop clock to output (SDFH, LVT)
     - 90 ps
   * - driver of a 142 um line (BUFx8)
     - 45 ps
   * - 130 um across a slice, M6 (11.9 ohm/um) or M4 (20.3 ohm/um), about
       0.18 fF/um
     - 25 ps
   * - channel, 10.4 um
     - 5 ps
   * - input pin to flop, one hold buffer
     - 30 ps
   * - setup
     - 30 ps
   * - setup uncertainty
     - 28 ps
   * - skew between port registers of two levels (30 ps window, 20 ps taps)
     - 50 ps

A path between two levels has T - U - skew - channel = 943 - 28 - 50 - 5 =
860 ps for the driver's and the receiver's own delays. Each side gets its own
estimate plus half the slack. A budget pair is consistent when the output
budget of the driver and the input budget of the receiver add up to at least
T - U + channel + skew = 970 ps.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 20 10 10 10 50

   * - Port
     - Dir
     - Max
     - Min
     - Derivation
   * - ``bout_*``
     - out
     - 440
     - -25
     - driver 90 + 45 + 25 = 160 ps, plus 320 ps of slack, leaves 943 - 28 -
       480 = 435 ps outside
   * - ``bin_*``
     - in
     - 530
     - -25
     - receiver 30 + 30 = 60 ps, plus 320 ps, leaves 943 - 28 - 380 = 535 ps
       outside, and 440 + 530 = 970
   * - ``gap_out``
     - out
     - 490
     - -25
     - driver 90 + 30 = 120 ps, plus 310 ps of slack, leaves 943 - 28 -
       430 = 485 ps outside
   * - ``gap_in``
     - in
     - 480
     - -25
     - receiver 130 um, OR gate and setup, 120 ps, plus 310 ps, leaves
       485 ps outside, and 490 + 480 = 970
   * - ``rd_valid``, ``rd_addr``
     - in
     - 355
     - -20
     - top's 330 ps, plus 5 ps of stub to the die pin and 20 ps of offset
       between the top's mean arrival and the slice's
   * - ``rd_ready``, ``rd_rvalid``, ``rd_rdata``
     - out
     - 400
     - -20
     - top's 375 ps, plus the same 25 ps
   * - ``scan_in``, ``scan_out`` (shift)
     - both
     - 5,050
     - -20
     - top's 5,000 ps of the 10 ns shift period, plus 50 ps
   * - ``scan_en`` (shift)
     - in
     - 5,250
     - 0
     - top's 5,000 ps, plus about 250 ps along the corridor
   * - ``rst_n``
     - in
     - 943
     - none
     - asynchronous, a maximum delay of one period to the reset synchronizer
       and the output gates, without hold

The hold budgets share the 50 ps of skew. The driver guarantees at least
8 + 25 = 33 ps from its clock to the pin, and the receiver adds 25 ps beyond its
own hold, which covers 50 ps of skew and 8 ps of uncertainty with 8 ps to spare
for the difference between flat and block-level hold. The top holds its release
register outputs to the ``bout_*`` budget and its gap register input to the
``gap_in`` budget.

Threshold voltage
-----------------

SLVT cells may be at most 35% of the standard cells at each level, taps and fill
left out. LVT and RVT are unrestricted. Flops and clock buffers use LVT.

Size
----

.. list-table:: Cell estimates
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells
   * - slice: station, keep mask, prefix sum, shift network, writer, bank
       control, read port
     - 24,000
   * - top: APB and registers, contexts, index fetcher and reader, four address
       generators, arbiter, scoreboard, release, index staging
     - 14,000
   * - whole design
     - 110,000 and 29 macros

Cells are counted at the first synthesis and again as placed, since the tree,
scan and repair add 8 to 24%. ``SCOREBOARD_DEPTH`` is then set within 64 to 96
to bring the total nearest the estimate. It moves only about 2,500 cells over
that range, so a larger miss is corrected in the planned size.
