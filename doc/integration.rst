Integration
===========

You integrate ``sgu_top`` as one hard block, 739.692 by 116.972 um, with its
four slices inside. It sits between the shader core's L1, which its west edge
faces, and the tensor cores, which read it through the four ports on its north
edge. This document lists what you must provide and what you may assume. The
ports, their budgets and their behaviour are in the interface specification.
Figures name the runs that made them: top run 34 with slice run 26.

Clock
-----

``clk`` enters on the south edge at the south-east corner, at the height of the
clock corridor (below 5.952 um). Drive it from the core's spine tap at that
corner. The port budgets count from the mean clock arrival at the block's
registers, so balance the spine tap so that the L1's and the tensor cores'
registers are clocked at that time.

.. list-table:: Clock latency from the ``clk`` port (flat, extracted)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Mean at the top's port registers
     - Earliest to latest sink
     - Skew over both levels
   * - SS
     - 502.9 ps
     - 499.0 to 592.2 ps
     - 93.2 ps
   * - TT
     - 404.8 ps
     - 376.3 to 469.2 ps
     - 92.9 ps
   * - FF
     - 354.8 ps
     - 306.1 to 403.7 ps
     - 97.6 ps

The means are sign-off's at the top's 1,743 port registers; the spread and skew
come from the flat script over both levels. The specification's limits are
600 ps of insertion and 100 ps of skew; the block meets both at every corner.
The spread is the late arrivals'.

``pclk`` is a 5 ns clock on the west edge, asynchronous to ``clk``. Every
crossing between the two is inside the block.

L1
--

The block issues at most one request a cycle and holds each request until
``mreq_ready`` takes it. The L1 must accept requests at any rate up to one a
cycle. It may hold ``mreq_ready`` low at any time, which costs rate but is safe.

The L1 must return each request exactly once, with its tag, in any order and at
most one line a cycle. ``mret_ready`` is 1 whenever the block is out of reset.
The block sustains one line a cycle while every return arrives within 60 cycles
of its request's acceptance. At a longer latency L it runs at 64/(L+4) of a line
a cycle.

After a main reset, the L1 must return every line requested before the reset
while the block is in its 256-cycle drop window, that is at the latest at the
256th edge after ``mret_ready`` rises again, or never. The block drops returns in
the window and issues no request, and a late return could be taken for a new
request with the same tag.

Tensor cores
------------

A tensor core reads its slice's scratchpad through ``rd<s>_*``. It must offer a
read only when ``rd<s>_ready`` is 1 and must take every ``rd<s>_rvalid`` pulse,
since read data cannot be stalled. A read normally returns 2 cycles after
acceptance and can wait longer while the slice is being written, up to the
bound in the interface specification.

Scratchpad space is managed by software. The block never waits for the tensor
core, and it overwrites rows at its pointers whether or not they have been read.
Software chooses each descriptor's value and index start rows, keeps to the
limits for software in the interface specification, and reads a descriptor's
data after its ``desc_done``.

Software
--------

Software issues descriptors on ``desc_*`` and counts ``desc_done`` pulses, which
come in acceptance order. A descriptor stream sustains the full rate only with
descriptors of at least 23 lines, index lines included, at return latencies up
to 56 cycles (24 lines at 60), with at least 8 lines for each list line, and
with at least as many lines as the block rows that the index reader walks, up to
the last tile's row, because the reader walks one block row a cycle and gives a
ring line back only once it has passed it. A descriptor with rows = 4095 and its
one tile in row 4019, for example, holds the index fetcher for about 3,985
cycles plus the return latency (4,041 at 56), since the reader starts its walk
only when the first row-pointer line has returned. Above a latency of about 50 the eight row-pointer ring lines also
slow the fetch (one line in 8.8 cycles at 56). Software can stop the descriptor
port with ``CTRL.DESC_ENABLE``, limit the outstanding lines with
``SLOT_LIMIT``, and read errors from ``ERROR``.

Resets
------

``rst_n`` resets the main domain and ``presetn`` the APB interface, each alone.
Both are active low. Assert ``rst_n`` from a register on ``clk``, so that it
reaches its port with the edge of ``clk`` (0 ps), and ``presetn`` within 250 ps
of ``pclk``'s mean arrival. Either may be released at any time, because the
block synchronizes the release itself. Within these budgets no transfer
completes at the first edge of a reset. Hold each low for at least 4 ``pclk``
cycles with both clocks running, because the block's flops reset
synchronously.

Scan
----

The block has 21 scan chains on ``scan_in`` and ``scan_out``. Chains 0 to 4
belong to the top (0 to 3 on ``clk``, 4 on ``pclk``) and have their pins on the
west edge. Chains 5+4s to 8+4s belong to slice s and have their pins on the
north edge above it. In shift mode run ``clk`` and ``pclk`` at 10 ns, hold
``scan_en`` at 1 and both resets high. The scan budgets are half the shift
period. Every chain inverts on each SDFH cell, so a chain of odd length
inverts its data.

.. list-table:: Scan chains (routed netlists)
   :header-rows: 1
   :widths: 30 35 35

   * - Chains
     - Clock
     - Length
   * - 0 to 3
     - ``clk``
     - 1,597 flops each
   * - 4
     - ``pclk``
     - 59 flops
   * - 5 to 20, four a slice
     - ``clk``
     - 1,237 flops, and 1,238 on the fourth chain of each slice

The shift simulation of the whole chip (``make scan-shift``) passes on these
netlists. The 12 flops of the reset synchronizers are off the chains.

Power
-----

The block draws 327.5 mW in all at TT on the workload, 59.2 mW of it in each
slice (sign-off's power check; each slice counts with its own run's figure). The models' power is an estimate: the kit gives the
register files and scratchpads one typical view each. The top carries power on
an M8 and M9 mesh and signals on M1 to M7, with ``VDD`` and ``VSS`` pins on M9.

The IR budget of 2% a rail is shared as 1.6% for the top and 0.4% for each
slice. Sign-off feeds each level over its top-layer supply pins. The top
measured 0.859% on VDD and 0.833% on VSS (top run 34), within its share, and
a slice 0.331% (slice run 26), 1.190% added, within the budget. The bump sites are yours: the figures assume supply at
every top-layer pin, which a bump pitch of about 50 um on M9 approaches.

Hand-off views
--------------

``make views`` builds the set in ``build/views`` with a manifest that names
each file, the target that made it and its corner: the GDS with the slices
merged, the LEF abstracts of the top and the slice, Liberty for SS, TT and FF
(each written in a session of its own from the functional SDC without its
driving cell), the netlists, SPEF at each corner for each level, and the SDC of
each mode. The SRAMs in these views rest on the kit's abstract, typical-only
models, so every timing figure that involves them is an estimate.

Known misses
------------

The block is not signed off. These misses stand, each with its figure:

* Setup, flat: -19.5 ps at SS on 4 endpoints, the slices' chain ends
  (``scan_out[12]`` first), which the functional mode times at half the period,
  and one read-port address into a slice's banks. The top's own sign-off meets
  them.
* Hold, flat: -6.8 ps at FF on 101 paths from input ports (``mret_data``,
  ``desc_data``) into the top's registers. The constraints count the input
  budgets from the register whose clock arrival lies nearest the mean, and flat
  the slices' registers, which come early at FF, are in the mean.
* Slew: 31 pins in each slice over the 320 ps limit at SS (14 at TT and FF),
  among them nine ``bout_data`` ports of the feedthrough to the east edge and
  ``scan_out[3]``. Capacitance is within its limits. The top has none over.
