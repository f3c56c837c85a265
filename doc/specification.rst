Specification
=============

Salamanca-SGU is the sparse tensor gather unit of the shader core. It fetches
block-sparse tiles from the core's L1, compacts them, and leaves them in four
scratchpads that the tensor cores read. It is built in ASAP7 for a 943 ps clock
(1.06 GHz) at SS, 0.63 V and 100 C, and sustains one 64-byte line per cycle
(68 GB/s).

The design has two levels. ``sgu_top`` holds the shared logic and four instances
of one hardened partition, ``sgu_slice`` (``u_slice0`` to ``u_slice3``). The
whole design was planned at about 110,000 cells and 29 macros as placed. The CSR
list, the prescaled column index and the prefix-sum compaction follow the
reference thesis, *Spiking Transformer Acceleration on RISC-V Streaming
Processors*, Sections 2.9, 3.3.3 and 3.3.7.

The ports, handshakes, registers and the outcome of every collision are in the
interface specification. This document gives the design behind them.

Conventions
-----------

Edges, cycles and transfers are counted as in the interface specification.

Every figure in this document is a derivation from the design's own rules, an
estimate, or the result of the run that it names. Timing of the SRAMs rests on the kit's abstract models, which have a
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
     - Eight contexts. A descriptor holds one from acceptance until it retires.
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
     - Exclusive prefix sum of the byte-lane keep mask, over two stages.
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

A descriptor waits in one of the eight contexts from its acceptance until it
retires. One accepted during the drop window after a reset starts when the
window ends.

The fetcher serves the contexts in acceptance order. It requests a descriptor's
row-pointer lines and then its column-index lines, alternating between the
rings whenever both have a free line and lines remain. A ring line is taken at
the grant and given back when the reader has consumed or skipped it. The fetcher
moves on to the next context as soon as the current one's lines are all
requested. It is granted at most once in 8 cycles.

Index lines use slots and are released in request order like data lines. An
index line read from the reorder store at edge E is loaded into the staging
register at E+1, and its eight 64-bit words are written into the buffer at
edges E+2 to E+9. The ring line counts as filled at E+9. The release holds the
next index line at the head of the slots until edge E+8, so that its load at
E+9 coincides with the last word. Index lines released back to back therefore
leave the release exactly 8 cycles apart, which the fetcher's rate limit
already provides in steady operation.

The reader keeps the current 64-bit word of each ring, so it can deal one tile a
cycle. It waits when the target generator's two-entry tile queue is full, and it
skips the rest of a descriptor's ring lines at its end. A skipped line is given
back only once it has been filled, so the reader finishes a descriptor only
after every one of its index lines has been released and written.

Requests and the scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter grants one requester a cycle when the number of outstanding slots
is below ``min(SLOT_LIMIT, SCOREBOARD_DEPTH)``, the request queue has room and
the drop window is over. Slots are allocated in order at the grant, the tag is
the allocation pointer, and the slot's sideband (data or index, context, slice,
first line flags, block row, line, ring and ring line) is written at the same
edge.

A slot is FREE, GRANTED, ISSUED or RETURNED. The table follows one line
through them. L is the return latency, the number of cycles from the edge at
which ``mreq_*`` completes to the edge at which ``mret_*`` completes, and R is
the edge at which the return completes.

.. list-table:: Slot turnaround
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - g
     - Grant. The slot becomes GRANTED, its sideband is written and the request
       enters the request queue. ``mreq_valid`` is asserted at g when the
       queue was empty.
   * - g+1
     - Earliest completion of ``mreq_*``. The slot becomes ISSUED at the edge at
       which its request completes.
   * - R
     - ``mret_*`` completes, L edges after the request. The return register
       captures tag and data.
   * - R+1
     - The tag is checked. The line is written into row tag of the eight macros,
       the slot becomes RETURNED, and an error is registered if the return is
       dropped.
   * - R+2
     - Earliest release read of the row (edge 0 of the return path). The slot
       is FREE.
   * - R+3
     - Release register and bus valid (edge 1), ``LINE_COUNT`` counts. The slot
       can be granted again.
   * - R+4
     - The context retires if this was its last line.

One RETURNED flag serves both the duplicate check and the release. The earliest
release read is one edge after the write, because a 1R1W macro returns the old
word when it is read on the edge that writes it. A slot therefore serves one
line every L+4 cycles. Release is in order, so every slot
is held until the slowest older slot has been released, and at one grant a
cycle every slot is held for the largest latency in flight plus 4. One line a
cycle needs ``SCOREBOARD_DEPTH >= Lmax + 4``. With 64 slots this holds up to
60 cycles of latency, with no cycle to spare. Above that the rate is
64/(L+4) lines a cycle (985 lines per 1000 cycles at 61).

Returns and release
~~~~~~~~~~~~~~~~~~~

``mret_ready`` is 1 whenever the main domain is out of reset, so returns are
always taken at full rate. A return is accepted only for a slot that is ISSUED
in the cycle its tag is checked. A return for a FREE or GRANTED slot, or with a
tag of ``SCOREBOARD_DEPTH`` or more, is dropped as UNKNOWN_TAG, and one for a
RETURNED slot is dropped as DUPLICATE_TAG. A return for a slot whose request
is still in the request queue is therefore never taken, because its tag has
not been sent.

The release reads the oldest slot at each edge at which it is releasable. The
read frees the slot. A data line goes into the release register with its
sideband, and the hop count set to its slice. An index line goes to the index
staging. The release leaves one cycle empty for each cycle in which its
registered copy of slice 0's ``gap_out`` is 1.

Done tokens
~~~~~~~~~~~

A descriptor is complete when all its data lines have been released and the
reader has finished with all its index lines. Index lines count, so a context
is never freed while lines of its list are still on their way into a ring.
Contexts retire strictly in acceptance order, at most one an edge. The release
of a line is counted at the edge after its release read, and the oldest context
retires at the next edge once its last line is counted, that is two edges after
its last release read, or at the edge after its predecessor retires, whichever
is later. A descriptor without lines retires as soon as it is the oldest, but
not during the drop window. No context retires before the index fetcher has
passed it, because the reader can pass a descriptor without lines before the
fetcher has read its context. Descriptors without lines therefore retire at the
fetcher's rate for them, about one every four cycles. The retirement enters
stage 1 of the 12-stage done delay line and ``desc_done`` is stage 12, so it is
asserted 13 edges after the last release read at the earliest. The context is free again at retirement.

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
     - prefix sum within each 32-lane half, kept count of the lower half
   * - 8 (S+3)
     - lower half's count added to the upper half, shift network, shifts of 1,
       2 and 4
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
mask. Stage S+2 registers each lane's prefix within its 32-lane half and the
kept count of the lower half, and the count is added to the upper half's
prefixes at the start of S+3, which keeps the adder chain of each stage short
without adding a cycle. A survivor in lane i moves down by i less its prefix
sum. The shift network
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
fills before the index space. In 2:4 mode the records that still exist
therefore cover at most half of the value space. The unit never waits for the
tensor core and never checks these limits, so software must keep to the limits
that the interface specification gives for each descriptor.

Read port
---------

The tensor core reads each slice on its own port, whose data layout the
interface specification gives. The banks are single-port and a write always
wins. Reads are served in order from a two-entry queue, which a read bypasses
when the queue is empty. A read is issued by loading the bank address register
at an edge at which the writer (stage S+5) loads no write for the banks the read
needs. An unblocked read accepted at edge h is loaded into the bank register at
h itself, the bank samples it at h+1, and the output register and
``rd_rvalid`` are loaded at h+2. The bank's 218 ps access (estimate) leaves
most of the cycle for the select between bank 0 and bank 4 ahead of the output
register. Because of the bypass, ``rd_valid`` and ``rd_addr`` reach the bank
register in the cycle of acceptance.

A read can wait as long as its slice is written every cycle. When the read at
the head of the queue has waited 8 cycles since its acceptance and is still
blocked, the slice raises its own gap request for one cycle, once for that
read. Each slice's ``gap_out`` register is ``gap_in | own request``, so the
request travels west one slice a cycle, and the top leaves one release cycle
empty for it. The empty cycle then travels east with the bus and reaches every
slice's write stage as an edge without a write, where the read is issued.

For a read accepted at edge h in slice s that is at the head of the queue after
that edge, whether it entered an empty queue or the read before it is issued at
h, the bound follows from the registers on the way.

.. list-table:: Longest wait of a read at the head
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - own gap request raised
     - cycle before h+8
   * - ``gap_out`` of slice s
     - h+8
   * - ``gap_out`` of slice 0 (one register a slice)
     - h+8+s
   * - gap register in the top
     - h+9+s
   * - empty reorder read (edge 0 of the return path)
     - h+10+s
   * - read loaded into the bank register (S+5 = 7+s edges later)
     - h+17+2s
   * - bank samples the read
     - h+18+2s
   * - output register and ``rd_rvalid``
     - h+19+2s

A read queued behind a blocked head also counts its wait from its own
acceptance, so it has waited more than 8 cycles when the head is issued. It
raises its request in the next cycle and is issued 10+2s edges after the head.
In the worst case it was accepted at h+1 and is issued at h+27+4s.

.. list-table:: Read wait bounds, cycles from acceptance to ``rd_rvalid``
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Read
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
   * - not blocked
     - 2
     - 2
     - 2
     - 2
   * - at the head after its acceptance edge, 19+2s
     - 19
     - 21
     - 23
     - 25
   * - queued behind a blocked read, 28+4s
     - 28
     - 32
     - 36
     - 40

Requests from several slices merge in the gap lane, and one empty cycle serves
all of them, because it passes every write stage at each slice's own fixed
time.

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

A descriptor holds a context from acceptance until it retires. With eight
contexts, descriptor i+8 can be accepted only after descriptor i retires, and
its first data line must be granted before descriptors i+1 to i+7 run out of
lines. Let N be the lines of a descriptor, index lines included, D the delay
from a grant to its release read (L+3 for the slowest line in flight), and G
the edge at which the last data line of descriptor i is granted. The figures
below assume one row-pointer line and one column-index line a descriptor, and
edges are counted from the RTL's registers.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Edge
   * - last release read of descriptor i
     - G+D
   * - retirement of i, context free, ``desc_ready`` asserted
     - G+D+2
   * - descriptor i+8 accepted
     - G+D+3
   * - its row-pointer line granted (fetcher counts, places and loads its
       request)
     - G+D+8
   * - its column-index line granted (8 later)
     - G+D+16
   * - that line's release read
     - G+2D+16
   * - ring line filled by the staging register
     - G+2D+25
   * - its first data line granted (reader 4 edges, generator and arbiter 2)
     - G+2D+31

Each of the two index grants can also wait up to 4 cycles for its turn in the
round robin, so the first data grant comes at G+2D+31+w with w at most 8. At
full rate every descriptor takes N grant cycles, so G lies N-1 cycles after the
first data grant of descriptor i, and full rate needs N-1+2D+31+w <= 8N, that
is 7N >= 2D+30+w.

.. list-table:: Shortest full-rate descriptor (derived)
   :header-rows: 1
   :widths: 40 20 40

   * - Latency
     - D
     - N, worst round robin (without waits)
   * - up to 56 (workload)
     - 59
     - 23 lines (22)
   * - 60
     - 63
     - 24 lines (23)

A descriptor of 23 lines is, for example, one block row with 7 tiles of 3 lines
(21 data lines and 2 index lines). A shorter descriptor stream runs at
8N/(N+2D+30+w) lines a cycle. These lengths are a derivation. The back_to_back
run holds descriptors of 26 lines to at least 990 lines per 1000 cycles.

Index fetch bound
~~~~~~~~~~~~~~~~~

A descriptor has ceil((rows+1)/16) + ceil(tiles/16) index lines, and the
fetcher is granted at most once in 8 cycles, so it needs at least 8 cycles for
each index line. It moves on to the next descriptor only when all lines of the
current one are requested. A stream of descriptors with I index lines and N
lines in all therefore runs at most at N/(8I) lines a cycle. A descriptor with
rows = 4095 and one tile, for example, has 257 index lines, which take at least
2,048 cycles to request, and the index lines of later descriptors wait behind
them.

The fetcher also waits for ring lines. A ring line is held from its grant until
the index reader gives it back, and the reader walks one block row a cycle and
gives a line back once it has passed it. While the reader skips rows that hold
no tile, it gives a row-pointer line back about every 16 cycles, and it starts
its walk only when the first row-pointer line has returned, so the same
descriptor with its tile in row 4019 takes about 3,985 cycles plus the return
latency (4,041 at 56) from its first index request to its last. There
are eight row-pointer ring lines, so above a latency of about 50, where each
takes more than 64 cycles from grant to return, they limit the fetch. At a
latency of 56 each takes about 70 cycles, one line in 8.8 cycles, and the 257
lines with the tile in rows 0 to 15 take 2,270 cycles. Descriptors meant to run at full rate therefore need N >= 8I, and also
at least as many lines as the block rows that the reader walks, since it walks
one row a cycle while the descriptor's N lines take N cycles at full rate.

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
     - 1000 less one line for each release bubble, since no slot is spare, at
       least 990
   * - one_slice
     - back-to-back one-tile descriptors of 16 lines (all go to slice 0),
       latency 16, a value read on port 0 whenever ``rd0_ready`` is 1
     - about 870 lines per 1000 cycles at worst (estimate), no read longer
       than the bound for slice 0

In the workload, the 60-cycle turnaround at a latency of 56 leaves 4 of the 64
slots spare. Gap requests are rare, because tiles are dealt round robin and
each slice is written about one cycle in four, so a read is seldom blocked for
8 cycles in a row. Index lines are granted at least 8 cycles apart and keep that
spacing at the release. The rate is therefore expected at the full 1000 less a
few lines.

Tiles are dealt round robin within each descriptor, so a stream reaches a
single slice only as a series of one-tile descriptors, which all go to slice 0.
Such a descriptor has 18 lines, and with eight contexts it keeps full supply
while 7 x 18 >= 2D+38, that is up to a latency of 41. With every data line
going to slice 0, a read port that always has a second read queued is served
only by gap cycles and by the release cycles of index lines. A read waits 8
cycles for a free bank cycle before it raises its gap request, the release then
leaves an empty cycle two edges later, and each read issued by a gap costs one
release cycle. A release cycle of an index line often serves a read that has
already raised its gap request, so the next read starts its wait sooner, and
gap requests come more often than once in ten release cycles. A stream into one
slice with a read always waiting, and every line in 2:4 mode so that every line
writes the value banks, therefore runs at about 870 lines per 1000 cycles at
worst (estimate). A line in zero-group mode leaves the value banks free for a
read only when it keeps no granule, so a stream's rate above that worst case
rests on the share of such lines. The one_slice run, with a third of its
descriptors in zero-group mode and the bench's own data, measures 915 lines per
1000 cycles (``make bench``) and fails below 909; that bar holds for its traffic
only.

Clock plan
----------

``clk`` enters at the south-east corner, farthest from the scoreboard. A
corridor of standard-cell rows runs under the slices from the top region's east
edge to the die's east edge. It carries a placed trunk, a chain of buffers from
the port west to the root of the top's own tree at the top region's south-east
corner, with five taps: the clock pins of the four slices in the middle of
their south edges, each fed by a tap buffer from the trunk buffer below it, and
the top's root. SRAM clock pins are connected to the register tree after it is
built, so that they are balanced with the flops.

The farthest entry is the top's root, about 640 um of trunk from the port,
whether the trunk is a chain or splits in the middle of the slice row, since
every path to the root runs that far. The chain keeps each slice's tap next to
its own trunk buffer, and the four slice taps are padded to the common target.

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

The insertion budget is split by segment at SS. A level's entry is its clock
pin (a slice) or the root buffer of its tree (the top). The split is written
as limits on the late arrival with the 5% derate, as the flat script measures
it, and leaves 30 ps of the 600 ps for the spread of the levels' means.

.. list-table:: Insertion budget by segment (SS, derated late arrival)
   :header-rows: 1
   :widths: 55 20 25

   * - Segment
     - Budget
     - Measured
   * - port to every level's entry: port buffer, trunk and tap
     - 290 ps
     - about 310 ps to the top's root; 350 to 361 ps at the slices' pins
       after their pads
   * - entry to every flop and SRAM clock pin of the level, clock-gated
       branches included
     - 280 ps
     - slice 284 ps mean, 294 ps at sign-off; top about 320 ps from its root
   * - margin for the spread of the levels' means
     - 30 ps
     -
   * - total
     - 600 ps
     - 592.2 ps

The measured column is top run 21 at its tree stage (clock wires estimated on
M5, with the slices' latency from slice run 14's tree database), except the
total, which is the flat figure of top run 34 with slice run 26 on extracted
wires (skew 93.2 ps, the latest sink ``u_slice0/u_banks/address[22]$_DFF_P_/CLK``). At TT and FF the insertion is
469.2 and 403.7 ps. The levels do not scale alike: the slices' trees are LVT and
the pads on their taps are cells, while the top's tree is SLVT with long wires,
so matched at SS by the ECO's trim of the tap pads, the slices come early at FF,
and the skew over both levels is 97.6 ps at FF against 93.2 ps at SS. The
top's tree stage therefore hangs a node's far loads, whose clock would come
over long wires, on a buffer of their own standing among them
(``flow/top/clock_tree_groups.tcl``): on top run 34 it did so at three nodes of
the register tree, and the top's latest sink came from 47.2 to 23.0 ps after
the top's mean at the fast corner on the stage's estimate. The trunk is a chain from the port
west along the corridor, one ``BUFx16f`` (SLVT) below each slice's clock pin
and none between, on a rule of double width and spacing, with a slice's tap at
each trunk buffer and the top's root at the region's south-east corner.

.. list-table:: Trunk stages (top run 21, SS, tree stage estimate, arrival at the output)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - x (um)
     - Arrival (ps)
     - Stage delay (ps)
   * - port and its wire to the first buffer
     - 736 to 613
     - 62.2
     - 62.2
   * - ``clock_trunk_3``
     - 613.0
     - 95.9
     - 33.7
   * - ``clock_trunk_2``
     - 453.2
     - 167.1
     - 71.2
   * - ``clock_trunk_1``
     - 293.3
     - 238.2
     - 71.1
   * - ``clock_trunk_0``
     - 133.5
     - 306.3
     - 68.1
   * - top root (``clock_top_root``)
     - 98.1
     - 332.5
     - 26.2

The estimate takes every clock wire at M5's resistance and gives the trunk's
double width no credit, so each 160 um stage reads about 70 ps (0.44 ps/um),
against 38 ps for each 80 um stage of top run 18 (0.5 ps/um). The top's root is
reached at about 310 ps, 20 ps over the entry budget, and the top's own tree,
with its gated branches, takes about 320 ps more, 40 ps over its budget. The
slices' taps are padded to the common target (1 to 11 buffers on top run 21,
0 to 10 on top run 23). On top run 21 the top's root got no pad; on top run 23,
whose tree read the slices' latency from the routed slice, slice 0's unpadded
tap set the target and the top's root got 2 pad buffers (617.7 ps target at the
top's registers on the estimate). Routed, each pad is slower than its estimate,
so the top's ECO trims the pads on the extracted trunk
(``flow/top/eco_clock_pads.tcl``): on top run 34 it took 1, 3 and 4 pads out of
slices 1 to 3's taps and resized one more, and slices 1 to 3's registers came
2.9 to 9.6 ps before the top's mean of 502.9 ps at SS on the session's extracted
wires (slice 0, which has no pads, 1.4 ps after the mean).

Clock gates are ``ICGx*`` cells behind the project's wrapper, with their test
enable on ``scan_en``, and gate every pipeline stage, the release register and
the read output registers.

Floorplan
---------

The die is a long rectangle set by the L1 on one side and the tensor cores on
the other. The top region is at the west end, full height, with the descriptor,
memory and APB ports on its west edge. The four slices stand in a row to its
east, each on the north edge of the corridor, with a channel between each pair
and between the top region and slice 0.

Grid and die
~~~~~~~~~~~~

Rows are 0.27 um and sites 0.054 um. The slices stand on a grid of 0.432 um,
which is whole sites and whole tracks of M1 and M3 (0.036 um) and M5
(0.048 um), and their south edges are raised to whole M6 tracks (0.064 um), so
the pins of all four instances meet the top's tracks. The slice is the one
placed by slice flow run 4. The die follows from it and from the top's own
cells; the figures below are those of top run 14's floorplan.

.. list-table:: Derived sizes
   :header-rows: 1
   :widths: 30 25 45

   * - Item
     - Size
     - Derivation
   * - slice
     - 148.176 x 104.0 um
     - slice flow run 4
   * - corridor
     - 5.952 um
     - 22 rows (5.94 um), raised to 93 M6 tracks
   * - rows north of the slices
     - 7.02 um
     - 26 rows of height for the read-port buffers, 24 of them for cells, since
       the slices' north edge is off the row grid and the core ends one row
       short of the die edge (DR-32, DR-33)
   * - die height
     - 116.972 um
     - corridor, slice and north rows
   * - top region
     - 100.278 um wide
     - 3,750 um2 of cells at 42% and 2,154 um2 of macros with 30% for their
       channels, over the die height (top run 14's floorplan); 42% rather
       than 50% leaves room for the hold buffers (DR-37)
   * - slice pitch
     - 159.84 um
     - 370 x 0.432 um, the largest with a channel of at most 12 um
   * - channel
     - 11.664 um
     - pitch less slice width
   * - slice s origin
     - (111.888 + 159.84 s, 5.952) um
     - slice 0 at 259 x 0.432 um, 11.610 um east of the top region
   * - die
     - 739.692 x 116.972 um
     - slice 3's east edge at 739.584 um, rounded up to whole sites, plus one
       site (top run 14's floorplan)

Slice
~~~~~

The slice as placed has a core of 147.744 x 103.68 um (384 rows), 0.216 um
inside the die at the west and east edges and one row above its south edge.
Five scratchpads (16.72 x 84 um) stand upright in a row along the north edge of
the core, 0.94 um below it, under the read port. The gap gives the read-data
wires room on every layer to reach their pins on the north edge, which stand
over the banks. The strip under them holds 18.8 um of rows. The station sits at the west edge and the compaction pipeline
fills a full-height column between it and the macro row. The strip also holds
the writer's bank control, the read queue and the gap logic.

.. list-table:: Slice columns, west to east (slice flow run 4)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Region
     - x (um)
     - Width (um)
     - Orientation, pin side
   * - station and pipeline column
     - 0.216
     - 46.52
     - full height, ``bin_*`` and ``gap_out`` on the west edge
   * - bank 4 (index)
     - 46.736
     - 16.72
     - R0, pins west into the pipeline column
   * - bank 0
     - 63.456
     - 16.72
     - MY, pins east into channel A
   * - channel A
     - 80.176
     - 8.64
     - output registers of banks 0 and 1
   * - bank 1
     - 88.816
     - 16.72
     - R0, pins west into channel A
   * - bank 2
     - 105.536
     - 16.72
     - MY, pins east into channel B
   * - channel B
     - 122.256
     - 8.64
     - output registers of banks 2 and 3
   * - bank 3
     - 130.896
     - 16.72
     - R0, pins west into channel B, at the east edge

Every bank stands at y = 19.92 um. Positions are snapped to the M4 track and
site grids by the floorplan script. Each value bank lies under its quarter of
``rd_rdata``, bank b under bits 128b+127:128b, with the quarters in ascending
order from west to east. Every macro input needs about 50 ps of hold at each
corner (estimate from the typical view), and the channels leave room for about
five hold buffers an input.

``bin_*`` on the west edge and ``bout_*`` on the east edge are at the same
heights, so each channel crossing is straight. Over the macro row only M6 is
free for horizontal wires, so the bus is split between M6 there and M4 in the
strip. The table counts the horizontal wires at the cut over bank 4, the
busiest one, with about 10% of M6 taken by the power straps.

.. list-table:: Horizontal tracks at the cut over bank 4 (estimate)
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
     - 295 of 409 tracks, 72%
   * - index read data from bank 4 to channel A
     - M6 in the strip
     - 128 of 307 tracks, 42%

The station's flops sit at the heights of their pins, those of the strip's bits
partly in the foot of the pipeline column. The bus needs no repeater inside a
slice, because each station drives about 160 um of wire to the next one.

``clk``, ``rst_n`` and ``scan_en`` are on the south edge, over the corridor. The
read port and the four scan chains are on the north edge, straight under the
die's own pins.

Top region
~~~~~~~~~~

The register files (``fakeregfile_64x64``, 8.36 x 28 um, and
``fakeregfile_128x64``, 8.36 x 33.6 um) have all of their pins on one long side,
on M4 at 0.096 to 0.114 um: 208 signal pins on a 64x64 macro, of which the 64
write-mask pins are tied high. No pin side faces another macro across a halo.
The eight reorder macros stand back to back in four pairs (R0, pins west, then
MY, pins east), two pairs along the south edge of the region and two along its
north edge. Each pair has a channel of rows on either side, and the channel
between the two pairs of a row takes two pin sides. The rows between the store
rows, about 60 um high, hold the rest of the logic, and the return data from the
west ports and the read data towards slice 0 cross the region there, clear of
the macros. ``mret_*`` enters on the west edge between the store rows, the
descriptor and request ports north of them, and APB, the resets and the top's
scan chains south of them.

A channel holds the registers on its macros' pins: the return register bits
that write them, and the release and staging register bits that their read data
loads. These are the registers of the return path's edges 0 and 1, so the
arrangement adds no cycle. The channel width for one pin side follows from the
pins and the vertical track supply, since each pin's net turns onto M3 or M5 in
the channel.

.. list-table:: Store channel width
   :header-rows: 1
   :widths: 45 20 35

   * - Item
     - Value
     - Source
   * - signal pins on a pin side
     - 208
     - the macro's LEF
   * - vertical tracks, M3 (0.036 um) and M5 (0.048 um)
     - 48.6 per um
     - the platform's track grid
   * - share of those tracks for the pins' escapes
     - one third
     - the rest serve the channel's own registers and the crossing nets
   * - width needed for one pin side
     - 12.97 um
     - 208 / (48.6 / 3)
   * - width set for one pin side
     - 14 um (``TOP_STORE_CHANNEL_WIDTH``)
     - checked by the macro placement, which stops on a narrower channel
   * - registers of one macro
     - about 200 scan flops, 73 um2
     - 64 return, 64 release and 64 staging bits and the address
   * - as placed (top run 17)
     - 16.71, 33.42 and 16.71 um
     - the region's spare width shared out by pin sides

The region is 100.278 um wide, so a row of two pairs (33.44 um) and four
channel widths (56 um) leaves 10.84 um, which is shared out one, two and one
between the west, middle and east channels. The index buffer stands under the
first north pair, pins east (MY), beside the address generators and the index
reader. The release register's bits that drive the return bus leave the region
at its east edge through the channel west of slice 0. Rows along each register
file's long edges, two rows beyond its halo, are cut, because the file's own M5
straps end at its halo and the top's begin a row further out, so the rail
between them has no via over the macro (top run 12 dropped 62 mV on clock
buffers placed there).

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area, taps included and fill left out, over
the core area less the macros' area, on the scan-inserted netlist at the
floorplan. The floorplan script sets the slice's width for 52% on the 0.432 um
grid, counting the taps generously, so the figure comes out just under 52%.
Sign-off's own figure also counts the macros.

.. list-table:: Slice utilization (slice flow run 4)
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - core area
     - 15,318 um2
   * - macro area, five banks
     - 7,022 um2
   * - core less macros
     - 8,296 um2
   * - at the floorplan, plan's definition
     - 51.6%
   * - at the floorplan, macros counted
     - 73.8%
   * - placed, plan's definition (macros counted)
     - 51.0% (73.4%)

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
   * - SRAMs over the die (0.0807 mm2)
     - 1.8 W/mm2
   * - logic, about 110,000 cells (estimate)
     - about 140 mW
   * - whole die
     - about 290 mW, 3.6 W/mm2

The SRAM powers are the ones the specification sets for the IR analysis. An
ASAP7 mesh to M9 fed at bumps 50 um apart drops about 1.3% at 1.6 W/mm2, which
scales to about 2.9% at 3.6 W/mm2. The top's mesh must therefore be about twice
as dense in M8 and M9 as such a mesh, or the bumps closer (about 37 um). The
first IR run on the floorplan decides which, and its figure is an estimate until
the SRAMs have real power views.

Slice port budgets
------------------

The slice is closed alone against these budgets and then in flat timing across
both levels on extracted parasitics. Budgets are the input and output delays of
the slice's SDC, in ps from the mean clock arrival at the slice's registers.
Every minimum is 0, and hold across the boundary is closed in the flat timing.
A bus path between neighbours has 943 - 28 = 915 ps: about 480 ps in the
driving slice from its station register across the slice to its east pin,
20 ps in a channel of at most 12 um, and 415 ps in the receiving slice from its
west pin to its register.

.. list-table:: Budgets, func mode
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Max
     - Derivation
   * - ``bin_*``, ``gap_in``
     - in
     - 500
     - the neighbour's register and its crossing of the slice (480) plus the
       channel (20)
   * - ``bout_*``, ``gap_out``
     - out
     - 435
     - the channel (20) plus the neighbour from pin to register (415), so
       480 + 20 + 415 = 943 - 28
   * - ``rd_valid``, ``rd_addr``
     - in
     - 370
     - the top's budget of 330 plus the 40 ps that the top keeps for its port
       buffer and the short wire down to the slice's pin
   * - ``rd_ready``, ``rd_rvalid``, ``rd_rdata``
     - out
     - 415
     - the top's budget of 375 plus 40 ps, as above
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - both
     - 471
     - half the period, so that the flow also times and repairs the shift paths
   * - ``rst_n``
     - in
     - 350
     - the top's reset corridor with its repeaters, about 650 um to slice 3

In shift mode the period is 10 ns and every port has 5,000 ps, half the period,
with ``scan_en`` and ``rst_n`` held at 1 by case analysis. ``rst_n`` is asserted
asynchronously, so its paths to the reset synchronizer's clear pins have a
maximum delay of one period and no hold check. Its paths to the gates on
``rd_ready`` and ``rd_rvalid`` are timed by the input and output budgets, which
leave 150 ps inside the slice, and keep their hold check.

In func mode, sign-off and the flat timing hold ``scan_en`` at 0. A scan flop
checks setup on its scan input whatever its enable, so the flat timing also
drops setup on the paths from the top's ``scan_in`` ports in this mode, once it
has found that each of them ends on a scan input whose enable is held at 0.
Their real budget is the shift mode's 5,000 ps, and their hold is checked in
both modes.

Threshold voltage
-----------------

SLVT cells may be at most 35% of the standard cells at each level, taps and fill
left out, and LVT and RVT are unrestricted. Synthesis maps to LVT and RVT cells
only, because with SLVT open to it, ABC took SLVT for 46% of the slice's cells.
Repair after synthesis may add SLVT cells within the limit.

.. list-table:: Slice threshold voltages after placement (slice flow run 4)
   :header-rows: 1
   :widths: 50 50

   * - Vt
     - Share of cells
   * - LVT
     - 62.8%
   * - RVT
     - 37.2%
   * - SLVT
     - 0%

Size
----

.. list-table:: Cell estimates
   :header-rows: 1
   :widths: 55 20 25

   * - Unit
     - First estimate
     - Planned, from the first synthesis
   * - slice: station, keep mask, prefix sum, shift network, writer, bank
       control, read port
     - 24,000
     - 34,000
   * - top: APB and registers, contexts, index fetcher and reader, four address
       generators, arbiter, scoreboard, release, index staging
     - 14,000
     - 22,000
   * - whole design, as placed with taps
     - 110,000 and 29 macros
     - about 170,000 and 29 macros

The first estimate was low by about half at ``SCOREBOARD_DEPTH`` = 64, the
depth's throughput floor (DR-5), so the planned size is corrected to the first
synthesis; the design is neither padded nor cut to meet an estimate. The depth
stays at 64, since it moves only about 2,500 cells over its range.

.. list-table:: Cell counts as built
   :header-rows: 1
   :widths: 55 20 25

   * - Count
     - Cells
     - Source
   * - slice, flat synthesis by yosys
     - 21,240
     - yosys on the RTL
   * - slice, synthesis in the flow
     - 33,821
     - slice flow run 4
   * - slice, placed (4,951 flops)
     - 32,023 and 2,363 taps
     - slice flow run 4
   * - top without slices and macros, flat synthesis by yosys (6,520 flops,
       97 clock gates)
     - 18,556
     - yosys on the RTL
   * - slice, sign-off's count of logic cells, buffers and ties aside
       (5,020 registers)
     - 30,816
     - slice run 12, sign-off
   * - top, synthesis in the flow
     - 21,542
     - top run 18
   * - top, placed (before the tree and repairs)
     - 25,611 and 5,395 taps
     - top run 17
   * - top, after the tree, hold repair and global routing's repair
     - 29,170 and 5,395 taps
     - top run 18
   * - whole design as placed with taps, four slices and the top
     - 4 x 34,386 + 31,006 = 168,550
     - slice run 4, top run 17

RTL freeze
----------

The RTL was first frozen at commit 5676c83. From the freeze on, an RTL change
needs a reason from a report, a review finding or a failing test, and names it
in its commit. Four changes have been made since.

.. list-table:: RTL changes after the freeze
   :header-rows: 1
   :widths: 15 45 40

   * - Commit
     - Reason
     - Change
   * - 4a7a9e3
     - The slice's sign-off on slice run 10 found 32 registers that sampled the
       asynchronous assertion of ``rst_n`` (its crossings check), because the
       read port's queue accepted on the port's ``rd_ready``, which is gated by
       the raw reset.
     - The queue takes the registered ready.
   * - 80408f4
     - The testbench run ``empty_burst`` (design review DR-53): after eleven
       or more descriptors without lines the index fetcher read contexts that
       later descriptors had taken.
     - A context retires only once the index fetcher has passed it.
   * - fee9da1
     - The flag that tells the APB state machine that the main domain is out
       of reset fell asynchronously to ``pclk`` and fed five of its registers
       as data. A fall inside an edge's setup window could leave a request high
       in idle, and every later access then hung until ``presetn``. The
       testbench run ``apb_split`` forces that state.
     - The flag is registered once more on ``pclk`` and every decision is taken
       from it, and idle drives the request low.
   * - 11d69c9
     - The main reset cleared the registers' error flag, which the APB side
       still takes with an acknowledge seen up to edge P, one ``pclk`` edge
       after ``rst_n`` falls: an unmapped or unaligned access pending then
       could complete with ``apb_slverr`` = 0. The testbench run
       ``apb_error_reset`` fails on the old RTL.
     - The error flag has no reset and is loaded only when an access is
       performed, as the read data is.

The RTL is frozen at commit 11d69c9, the last commit that changed ``rtl/``.
The outline below is unchanged by these changes (the floorplan derives the same
die).

.. list-table:: Outlines from the frozen netlist
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Die
     - Derivation
   * - slice
     - 148.176 x 104.0 um (15,410 um2)
     - ``flow/slice/outline.tcl`` sizes the width for 52% utilization of the
       scan-inserted netlist, taps included, over the core less the banks
       (51.6% at the floorplan)
   * - top
     - 739.692 x 116.972 um (86,523 um2)
     - the slice pitch of 159.84 um with 11.664 um channels, the 5.952 um
       corridor, the 7.02 um strip north of the slices and the top region, as
       derived under Floorplan; the strip grew from 1.62 um after the outline
       was first derived at the freeze, and the top region from 88.074 um
       (DR-32, DR-36, DR-37, DR-40)
