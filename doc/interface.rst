Interface
=========

``sgu_top`` takes descriptors of block-sparse operands, requests their lines
from the L1, and leaves the compacted lines in four scratchpads that the tensor
cores read, one read port for each of its four ``sgu_slice`` instances. This
document defines everything you see at the ports and registers of both levels.
You can write a testbench for either level from it.

Conventions
-----------

Cycles are counted in rising edges of ``clk``. A register *asserted at edge n*
takes its new value at edge n, and a receiver samples it at edge n+1. A transfer
on a valid and ready pair *completes at edge n* when both are 1 just before edge
n. Every output comes from a register, through at most a buffer, except for the
reset gates listed under Resets.

Budgets are the external input or output delay in ps, counted from the mean
clock arrival at the level's registers. The minimum is 0 for every top-level
port. Drivers are ``BUFx4_ASAP7_75t_R`` and loads 4 fF.

Ports of sgu_top
----------------

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 10 7 10 44

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     - east, south-east corner
     -
     -
     - main clock, 943 ps
   * - ``pclk``
     - 1
     - in
     - west
     -
     -
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``rst_n``
     - 1
     - in
     - west
     - clk
     - 0 at the edge
     - main reset, active low, asserted on ``clk``, released at any time
   * - ``presetn``
     - 1
     - in
     - west
     - pclk
     - 250
     - APB reset, active low, asserted on ``pclk``, released at any time
   * - ``desc_valid``
     - 1
     - in
     - west
     - clk
     - 380
     - descriptor offered
   * - ``desc_ready``
     - 1
     - out
     - west
     - clk
     - 380
     - a descriptor can be accepted
   * - ``desc_data``
     - 128
     - in
     - west
     - clk
     - 380
     - descriptor
   * - ``desc_done``
     - 1
     - out
     - west
     - clk
     - 380
     - one-cycle pulse, one for each descriptor, in acceptance order
   * - ``mreq_valid``
     - 1
     - out
     - west
     - clk
     - 425
     - line request offered
   * - ``mreq_ready``
     - 1
     - in
     - west
     - clk
     - 425
     - the L1 takes the request
   * - ``mreq_addr``
     - 34
     - out
     - west
     - clk
     - 425
     - 64-byte line address
   * - ``mreq_tag``
     - 7
     - out
     - west
     - clk
     - 425
     - tag, returned with the line
   * - ``mret_valid``
     - 1
     - in
     - west
     - clk
     - 470
     - line returned
   * - ``mret_ready``
     - 1
     - out
     - west
     - clk
     - 470
     - 1 whenever the main domain is out of reset
   * - ``mret_tag``
     - 7
     - in
     - west
     - clk
     - 470
     - tag of the request
   * - ``mret_data``
     - 512
     - in
     - west
     - clk
     - 470
     - line, byte 0 in bits 7:0
   * - ``apb_sel``
     - 1
     - in
     - west
     - pclk
     - 2,500
     - PSEL
   * - ``apb_enable``
     - 1
     - in
     - west
     - pclk
     - 2,500
     - PENABLE
   * - ``apb_write``
     - 1
     - in
     - west
     - pclk
     - 2,500
     - PWRITE
   * - ``apb_addr``
     - 12
     - in
     - west
     - pclk
     - 2,500
     - PADDR, byte address
   * - ``apb_wdata``
     - 32
     - in
     - west
     - pclk
     - 2,500
     - PWDATA
   * - ``apb_rdata``
     - 32
     - out
     - west
     - pclk
     - 2,500
     - PRDATA, valid in the completing cycle of a read, else 0
   * - ``apb_ready``
     - 1
     - out
     - west
     - pclk
     - 2,500
     - PREADY, 1 only in the completing cycle of an access
   * - ``apb_slverr``
     - 1
     - out
     - west
     - pclk
     - 2,500
     - PSLVERR, valid with ``apb_ready``, else 0
   * - ``rd<s>_valid``
     - 1
     - in
     - north above slice s
     - clk
     - 330
     - read offered on port s (s = 0 to 3)
   * - ``rd<s>_ready``
     - 1
     - out
     - north above slice s
     - clk
     - 375
     - the read queue has room
   * - ``rd<s>_addr``
     - 9
     - in
     - north above slice s
     - clk
     - 330
     - bit 8 selects index (1) or value (0) space, bits 7:0 the row
   * - ``rd<s>_rvalid``
     - 1
     - out
     - north above slice s
     - clk
     - 375
     - one-cycle pulse with the read data
   * - ``rd<s>_rdata``
     - 512
     - out
     - north above slice s
     - clk
     - 375
     - read data, meaningful only with ``rd<s>_rvalid``
   * - ``scan_en``
     - 1
     - in
     - west
     - clk, pclk
     - 5,000 (shift)
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 21
     - in
     - west (4:0), north above slice s (5+4s to 8+4s)
     - clk, pclk
     - 5,000 (shift)
     - chain inputs. Bits 3:0 are the top's ``clk`` chains, bit 4 its ``pclk``
       chain, bits 5+4s to 8+4s the four chains of slice s
   * - ``scan_out``
     - 21
     - out
     - as ``scan_in``
     - clk, pclk
     - 5,000 (shift)
     - chain outputs, same numbering

Ports of sgu_slice
------------------

The four instances are identical. Slice s gets ``bin_*`` from slice s-1's
``bout_*`` (slice 0 from the top's release register), slice 3's ``bout_*`` is
left open, slice 3's ``gap_in`` is tied to 0, and slice 0's ``gap_out`` goes to
the top. The budgets of these ports and their derivation are in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 8 46

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     - south
     -
     - main clock, from the slice's tap
   * - ``rst_n``
     - 1
     - in
     - south
     - async
     - main reset, synchronized in the slice
   * - ``scan_en``
     - 1
     - in
     - south
     - clk
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - north
     - clk
     - the slice's four chains
   * - ``bin_valid``
     - 1
     - in
     - west
     - clk
     - the cycle carries a line
   * - ``bin_hop``
     - 2
     - in
     - west
     - clk
     - stations still to pass. The slice takes a line with hop 0
   * - ``bin_format``
     - 1
     - in
     - west
     - clk
     - 0 BF16, 1 FP8 E4M3
   * - ``bin_mode``
     - 1
     - in
     - west
     - clk
     - 0 2:4, 1 zero-group
   * - ``bin_first_desc``
     - 1
     - in
     - west
     - clk
     - first line of its descriptor for this slice
   * - ``bin_first_tile``
     - 1
     - in
     - west
     - clk
     - first line of a tile
   * - ``bin_row``
     - 12
     - in
     - west
     - clk
     - block row
   * - ``bin_line``
     - 4
     - in
     - west
     - clk
     - line index in the tile
   * - ``bin_value_row``
     - 8
     - in
     - west
     - clk
     - value start row, meaningful with ``bin_first_desc``
   * - ``bin_index_row``
     - 8
     - in
     - west
     - clk
     - index start row, meaningful with ``bin_first_desc``
   * - ``bin_data``
     - 512
     - in
     - west
     - clk
     - line
   * - ``bout_*``
     - as ``bin_*``
     - out
     - east, at the heights of ``bin_*``
     - clk
     - the station's register. ``bout_valid`` = valid and hop not 0,
       ``bout_hop`` = hop - 1, the other fields as received
   * - ``gap_out``
     - 1
     - out
     - west
     - clk
     - register, ``gap_in`` or the slice's own gap request
   * - ``gap_in``
     - 1
     - in
     - east
     - clk
     - gap requests from the slices to the east
   * - ``rd_valid``
     - 1
     - in
     - north
     - clk
     - as ``rd<s>_valid``
   * - ``rd_ready``
     - 1
     - out
     - north
     - clk
     - as ``rd<s>_ready``
   * - ``rd_addr``
     - 9
     - in
     - north
     - clk
     - as ``rd<s>_addr``
   * - ``rd_rvalid``
     - 1
     - out
     - north
     - clk
     - as ``rd<s>_rvalid``
   * - ``rd_rdata``
     - 512
     - out
     - north
     - clk
     - as ``rd<s>_rdata``

The station loads ``bin_valid`` at every edge and the rest of ``bin_*`` at each
edge where ``bin_valid`` is 1. Its register is clock gated, so on a cycle without
a line the other ``bout_*`` signals keep the last line loaded, and they are
meaningful only while ``bout_valid`` is 1. The station has no handshake and never
stalls. A line that the slice takes appears on ``bout_data`` too, with
``bout_valid`` = 0. A line taken at station edge S is written into the banks at
edge S+6. A read accepted at edge h that is the blocked head of the queue after
edge h+7 raises the slice's own gap request, so ``gap_out`` is asserted for one
cycle at h+8, or at the first later edge after which it is the blocked head.
Each read raises at most one request.

Descriptors
-----------

A descriptor is accepted at an edge where ``desc_valid`` and ``desc_ready`` are
both 1, and ``desc_data`` is sampled only then. ``desc_valid`` may fall
before acceptance, and a descriptor is taken only at an edge at which
``desc_valid`` and ``desc_ready`` are both 1. ``desc_ready`` is 1 when one of
the eight descriptor contexts is free, ``CTRL.DESC_ENABLE`` is 1 and the main
domain is out of reset. A context is held from acceptance until the descriptor
retires, which needs all its data lines released and all its list lines
requested, returned and read.

.. list-table:: ``desc_data``
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 33:0
     - list_line
     - line address of the CSR list
   * - 67:34
     - data_line
     - line address of the data base
   * - 79:68
     - rows
     - block rows, 0 to 4095
   * - 95:80
     - tiles
     - nonzero tiles, 0 to 65535
   * - 99:96
     - shift
     - left shift of the column index, 0 to 15
   * - 103:100
     - lines_minus_one
     - lines per tile less one (1 to 16 lines)
   * - 104
     - format
     - 0 BF16, 1 FP8 E4M3
   * - 105
     - mode
     - 0 2:4, 1 zero-group
   * - 113:106
     - value_row
     - start row of the value space, value pointer = value_row * 4
   * - 121:114
     - index_row
     - start row of the index space, index pointer = index_row
   * - 127:122
     - reserved
     - ignored

The CSR list is made of 32-bit little-endian entries, 16 to a line. The rows+1
row pointers ``row_ptr[0..rows]`` start at ``list_line``, and the column
indices ``col[0..tiles-1]`` start at the next line boundary,
``list_line + ceil((rows+1)/16)``. The unit requests exactly
``ceil((rows+1)/16) + ceil(tiles/16)`` list lines for a descriptor with lines.

Tile t gets block row r by a forward walk. r starts at 0, and before each tile t
it is incremented while r < rows-1 and ``t >= min(d, 65536)``, where
``d = (row_ptr[r+1] - row_ptr[0]) mod 2^32``. Empty rows are skipped, and a
tile beyond ``row_ptr[rows] - row_ptr[0]`` stays in row rows-1. Because d
saturates, a list whose pointers decrease puts the rest of the tiles in the
row before the decrease.

Line l (0 to lines-1) of tile t is requested at
``(data_line + (col[t] << shift) + l) mod 2^34``. Tile t goes to slice t mod 4,
and the lines of one slice are written in the order of t, then l.

A descriptor with rows = 0 or tiles = 0 requests nothing and completes in
order.

Each descriptor has exactly one ``desc_done`` pulse. Pulses come strictly in
acceptance order, at most one a cycle. ``desc_done`` is asserted 13 edges after
the release read of the descriptor's last line at the earliest, two edges after
the bank write of that line in slice 3. Once ``desc_done`` is seen, every line
of that descriptor is in its bank, so a read accepted in the same cycle or later
returns it unless a later descriptor has overwritten it.

The unit checks none of the following limits, and a descriptor that breaks one
is carried out with the outcome given.

.. list-table:: Limits for software
   :header-rows: 1
   :widths: 40 60

   * - Limit
     - Outcome when broken
   * - at most 256 lines of one descriptor into one slice, that is
       ``ceil((tiles - s)/4) * lines <= 256`` for slice s
     - The slice's index pointer wraps before ``desc_done``, and the later
       records overwrite the descriptor's first ones without notice.
   * - at most 1024 value granules of one descriptor into one slice (always
       met within 256 lines, since a line keeps at most 4)
     - The value pointer wraps and overwrites the descriptor's first granules.
   * - at least 8 cycles of the descriptor stream for each list line,
       ``ceil((rows+1)/16) + ceil(tiles/16)`` list lines a descriptor
     - The index fetcher limits the rate, as the specification derives.

Memory request and return
-------------------------

Requests leave a two-entry queue. Once ``mreq_valid`` is asserted it stays 1,
with ``mreq_addr`` and ``mreq_tag`` unchanged, until the request completes. At
most ``min(SLOT_LIMIT, SCOREBOARD_DEPTH)`` requests are outstanding. A request
is outstanding from its grant until its line has been released, and its tag is
not used again in that time. ``SCOREBOARD_DEPTH`` is 64, so tags are 0 to 63.

``mret_ready`` is 1 whenever the main domain is out of reset, so every cycle with
``mret_valid`` = 1 is a return. Lines can return in any order, one a cycle. A
return is taken only for a request that has completed on ``mreq_*``, at the
same edge as the return or earlier. The unit accepts lines at this full rate for
any latency, and it sustains one request a cycle up to a latency of 60 cycles,
from the edge at which a request completes to the edge at which its return
completes.

Read port
---------

A read is accepted at an edge where ``rd_valid`` and ``rd_ready`` are both 1,
and ``rd_addr`` is sampled then. ``rd_ready`` is a register that is 1 after an edge
exactly when fewer than two reads are held in the queue after that edge. Every
accepted read is served, in acceptance order, with one ``rd_rvalid`` pulse that
carries ``rd_rdata``. The port has no backpressure on read data. ``rd_rdata``
comes from a clock-gated output register that loads only with a read's data, so
it holds the last read's data until the next ``rd_rvalid`` pulse.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``rd_addr[8]``
     - Data
   * - 0
     - value row ``rd_addr[7:0]``, banks 3 to 0, bank b on bits 128b+127:128b
   * - 1
     - index record in row ``rd_addr[7:0]`` of bank 4 on bits 127:0, bits
       511:128 zero

A read is issued at the first edge, from its acceptance edge on, at which it is
at the head of the queue and not blocked. ``rd_rvalid`` is asserted two edges
later, so an unblocked read accepted at edge h has ``rd_rvalid`` at h+2. A read
returns the banks' content after every write at earlier edges. A value read is
blocked at any edge at which the slice loads a write for one of the value
banks, and an index read at any edge at which it loads one for bank 4 (every
line writes bank 4).

A blocked read is served through a gap request. In slice s, ``rd_rvalid``
comes at most 19+2s cycles after acceptance for a read that is at the head of
the queue after the edge that accepts it, and at most 28+4s cycles after acceptance for any read.

Data and compaction
-------------------

A line is 64 byte lanes, holding 32 BF16 or 64 FP8 E4M3 elements. Element i is
in bytes ``[i*w +: w]``, little endian, with w = 2 or 1. An element is zero when
every bit but the sign is zero. Its magnitude is its bit pattern without the
sign, compared as an unsigned number.

In 2:4 mode each group of four elements keeps the two of largest magnitude, the
lower position winning a tie. Every line keeps 32 bytes, 2 granules. A group
with 3 or 4 nonzero elements is dense.

In zero-group mode each group of 16 elements that is all zero is dropped. A BF16
line keeps 0, 2 or 4 granules, and an FP8 line 0 to 4.

Survivors keep their order and are packed from byte 0 into granules of 16
bytes. Granule g of a line goes to bank (vp+g) mod 4, row ((vp+g) div 4) mod 256,
and then vp = (vp + kept) mod 1024. Every line also writes one index record into
bank 4, row ip, and then ip = (ip + 1) mod 256. A line with ``first_desc`` loads
vp = value_row * 4 and ip = index_row before it is placed. After a reset both
pointers are 0.

.. list-table:: Index record
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:0
     - 2:4: group j in bits 4j+3:4j, the first kept position in 4j+1:4j and
       the second in 4j+3:4j+2, ascending. BF16 uses groups 0 to 7 (bits 31:0,
       the rest 0), FP8 groups 0 to 15. Zero-group: keep mask, bit j = 1 when
       group j is kept, in bits 3:0 (BF16 bits 1:0), the rest 0.
   * - 79:64
     - dense flags, bit j for group j (2:4 only, else 0)
   * - 89:80
     - vp of the line's first granule (after a load by ``first_desc``)
   * - 92:90
     - kept granules, 0 to 4
   * - 95:93
     - 0
   * - 107:96
     - block row
   * - 111:108
     - line index in the tile
   * - 112
     - format
   * - 113
     - mode
   * - 114
     - first line of a tile
   * - 127:115
     - 0

APB
---

The APB port follows APB3 with PREADY and PSLVERR. Registers are 32 bits at
word addresses. An access is a setup phase (``apb_sel`` = 1, ``apb_enable`` = 0)
followed by an access phase (``apb_enable`` = 1) that lasts until ``apb_ready``
is 1. The unit forwards the access from its setup phase and does not use
``apb_enable``. The access is performed in the main domain through a four-phase
handshake, so the number of wait states depends on the clocks' phases and on how
recently the previous access ended. A master must wait for ``apb_ready`` rather
than count cycles. At the functional clocks every access completes within 13
access cycles. ``apb_ready`` and ``apb_slverr`` are one-cycle pulses.

An unmapped or unaligned address (``apb_addr[1:0]`` not 0) gives
``apb_slverr`` = 1 and no effect, after the handshake. A write to a read-only
register or field is ignored without an error. Reads of reserved bits return 0.

.. list-table:: Registers
   :header-rows: 1
   :widths: 9 14 9 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5347_5501
     -
   * - 0x004
     - CTRL
     - RW
     - 0x1
     - [0] DESC_ENABLE, the descriptor port accepts when 1
   * - 0x008
     - SLOT_LIMIT
     - RW
     - DEPTH (64)
     - [6:0] most outstanding lines. 0 stops new requests, and values above
       ``SCOREBOARD_DEPTH`` act as it. Reads return the value written. A write
       at edge W governs the grants from edge W+2
   * - 0x00C
     - STATUS
     - RO
     -
     - [3:0] contexts in use (0 to 8), [14:8] outstanding lines, [16] drop window
       active, [17] idle (no context in use, no line outstanding, no
       ``desc_done`` pending, the cycle in which ``desc_done`` is 1 included)
   * - 0x010
     - ERROR
     - RW1C
     - 0
     - [0] UNKNOWN_TAG, [1] DUPLICATE_TAG, write 1 to clear. [14:8] tag of the
       latest error, RO
   * - 0x014
     - DONE_COUNT
     - RO
     - 0
     - descriptors completed, counted at ``desc_done``, mod 2^32
   * - 0x018
     - LINE_COUNT
     - RO
     - 0
     - data lines released, counted when the release register loads, mod 2^32

A register write takes effect at one main-domain edge while the access is
pending, and a read samples the register at one such edge. Every field that the
access writes takes its value at one edge W. ``desc_ready`` follows
``DESC_ENABLE`` from edge W+1, whether it is cleared or set, a ``SLOT_LIMIT``
write governs the grants from edge W+2, and an error registered at edge W
survives an ``ERROR`` clear at W.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - a read and a write on one bank at one edge
     - The write wins and the read waits for an edge without a write to its
       banks, within the bounds under Read port.
   * - a return and the release of one slot
     - Cannot meet. A slot is released only after its line has been written,
       and a return for it then is a duplicate.
   * - a return whose tag is 64 or more, or whose slot is free
     - Dropped. UNKNOWN_TAG is set and ERROR[14:8] takes the tag.
   * - a return for a slot granted but still in the request queue
     - Dropped as UNKNOWN_TAG, because its tag has not been sent. The real
       return later is taken.
   * - a return at the edge at which its request completes on ``mreq_*``
     - Taken as its line.
   * - a second return that completes before the release read of its slot
     - Dropped. DUPLICATE_TAG is set and ERROR[14:8] takes the tag.
   * - a second return that completes at the edge of the release read of its
       slot, or later while the slot is free
     - Dropped as UNKNOWN_TAG, because the error type follows the slot's state
       in the cycle the tag is checked.
   * - a return for a slot that has been released and granted again
     - Dropped as UNKNOWN_TAG while the new request waits in the request queue,
       and taken as the new request's line once that request has completed.
       The L1 must return each request once.
   * - a return in the drop window after a reset
     - Dropped without an error.
   * - an error and a write that clears it at one edge
     - The new error wins. The flag stays set and ERROR[14:8] takes the new
       tag.
   * - an APB read of ``DONE_COUNT`` or ``LINE_COUNT`` at an edge at which it
       counts
     - The order is free. The read returns the value before or after the
       count. ``DONE_COUNT`` counts at the edge at which ``desc_done`` is
       asserted.
   * - gap requests from several slices at once or overlapping
     - Merged in the gap lane. Requests that reach the top in one cycle give one
       empty release cycle, which serves every one of them, and requests in
       different cycles give one each.
   * - pointer wrap
     - vp wraps at 1024 granules and ip at 256 records. Old content is
       overwritten without notice. A slice holds 256 lines before ip wraps.
   * - two descriptors with overlapping scratchpad rows
     - Lines are written in acceptance order of their descriptors, then tile
       and line order, so the later line wins. Each descriptor's first line in a
       slice reloads both pointers. An earlier ``desc_done`` does not protect
       data from a later descriptor.
   * - ``SLOT_LIMIT`` lowered below the outstanding count
     - From edge W+2, with the write at edge W, no grant until the count is
       below the new limit. Outstanding lines complete normally.
   * - ``DESC_ENABLE`` cleared
     - ``desc_ready`` is 0 from edge W+1, with the write at edge W. Accepted
       descriptors run to completion.
   * - ``mreq_ready`` low for a long time
     - The request queue fills and the arbiter stops granting, so no slot is
       allocated and no tag is issued twice.

Resets
------

``rst_n`` is asserted from a register on ``clk`` and reaches its port with the
edge of ``clk`` (0 ps, counted from the edge at the port, not from the mean
clock arrival), and ``presetn`` within 250 ps of ``pclk``'s mean arrival. Either
may be released at any time, and is released through a reset synchronizer in
each level (the top has one for each, and every slice has its own for
``rst_n``). Inside the block the assertion reaches every reset synchronizer
within one cycle. ``desc_ready``, ``mret_ready``, ``mreq_valid``,
``rd<s>_ready`` and ``rd<s>_rvalid`` are ANDed with the raw ``rst_n`` (in a
slice with its own ``rst_n`` input), and ``apb_ready`` with the raw ``presetn``.
Every ready and valid register resets to 0 and rises only after its own level's
synchronized reset has released, so no port accepts a transfer in the two cycles
in which the raw reset is high and the synchronized reset still holds the logic.
With each reset asserted within its budget, no transfer completes on any edge
while it is low, the first one included. A reset asserted later than its budget
may let a transfer complete at the first edge after it. Inside each level the
logic takes the registered ready and valid, not the gated port, so the raw reset
reaches only the ports and the reset synchronizers. Each reset must be held low
for at least 4 ``pclk`` cycles with both clocks running.

Main reset alone
~~~~~~~~~~~~~~~~

``rst_n`` resets the whole main domain, slices included. Contexts, slots,
requests, lines in flight and queued reads are lost, and a read accepted before
the reset and not yet returned never gets ``rd_rvalid``. A line whose bank
write falls on the first edge of the reset may or may not be written. The
scratchpad contents are kept. Registers return to their reset values.
``desc_done`` is 0 from the first edge of the reset.

Let r be the first edge after ``rst_n`` rises. The first edge at which a level
is out of reset is E = r+2, or r+3 when the first synchronizer stage resolves
late. The top and every slice find E on their own, so the five can differ by
one edge. ``desc_ready``, ``mret_ready`` and the level's ``rd<s>_ready`` are
asserted at E, so the first descriptor, return or read can complete at E+1.

.. list-table:: Edges after the main reset (top)
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Event
   * - E
     - ``desc_ready`` and ``mret_ready`` asserted, drop window open
       (``STATUS[16]`` = 1)
   * - E+1
     - first descriptor accepted at the earliest
   * - E+1 to E+256
     - returns that complete are dropped without an error (256 edges)
   * - E+257
     - first return whose tag is checked, first grant, with ``mreq_valid``
       asserted
   * - E+258
     - first request completes at the earliest

A descriptor accepted during the window starts after it, and one without lines
completes after it too.

APB reset alone
~~~~~~~~~~~~~~~

``presetn`` resets the APB interface alone. The main domain keeps running and
keeps its register values. ``apb_ready`` is 0 while ``presetn`` is low, so an
access in progress is abandoned. A write in progress takes effect once or not at
all. After ``presetn`` rises, an access can start in the first cycle after the
APB interface leaves reset (the second or third ``pclk`` edge). It completes
normally, with up to 4 extra wait states while the acknowledge of an abandoned
access drops.

APB access during the main reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB interface sees the main reset through a reset synchronizer on ``pclk``
whose input is the main domain's synchronized reset, followed by one more
register on ``pclk``. Every decision of the interface is taken from that
register, so all of its registers see one settled value at each edge. Let P be
the first ``pclk`` edge after the synchronized reset falls (the next edge when
the fall lands in the setup window of the first). The register takes the reset
at P, and the interface answers as in reset from edge P+1. It sees the end of
the reset three ``pclk`` edges after the synchronized reset releases, or four
when the synchronizer's first stage resolves late.

An access that begins while the interface sees the reset completes in its first
access cycle, or within its first 4 access cycles when the acknowledge of the
access before it is still dropping, with ``apb_slverr`` = 1, ``apb_rdata`` = 0 and no
effect. An access that is pending when ``rst_n`` falls completes normally, with
the data read before the reset, if the interface takes its acknowledge at an
edge up to P. Otherwise the reset takes priority over an acknowledge still on
its way, and the access completes with ``apb_slverr`` = 1 and no effect within
4 ``pclk`` cycles of the fall of ``rst_n``. No request is left pending toward
the main domain, so an access that begins after the interface sees the end of
the reset completes normally.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Conditions
   * - func
     - ``clk`` at 943 ps, ``pclk`` at 5 ns, ``scan_en`` = 0
   * - shift
     - ``clk`` and ``pclk`` both at 10 ns, ``scan_en`` = 1, ``rst_n`` and
       ``presetn`` held high

Every flop but the synchronizers' is a scan flop. The top has four ``clk``
chains and one ``pclk`` chain, and each slice has four chains, 21 in all. No
chain ends on a synchronizer's first stage. The chains are stitched in the flow,
so at RTL ``scan_out`` is 0 and ``scan_in`` is unread. The ASAP7 scan flop has
only an inverted output, so a chain may invert the data it shifts, and the flow
records the parity of each chain.
