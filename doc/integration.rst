Integration
===========

You integrate ``sgu_top`` as one hard block, 739.692 by 116.972 um (top run
14's floorplan), with its four slices inside. It sits between the shader core's L1, which its west edge
faces, and the tensor cores, which read it through the four ports on its north
edge. This document lists what you must provide and what you may assume. The
ports, their budgets and their behaviour are in the interface specification.

Clock
-----

``clk`` enters on the east edge at the south-east corner, at the height of the
clock corridor (below 5.952 um). Drive it from the core's spine tap at that
corner. The port budgets count from the mean clock arrival at the block's port
registers, which the block builds to one target latency (430 to 580 ps from the
port in the estimate, fixed by the first clock-tree run, and at most 600 ps). Balance
the spine tap so that the L1's and the tensor cores' registers are clocked at
that same time. The hand-off Liberty and SDC give the target.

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
to 56 cycles (24 lines at 60), and with at least 8 lines for each list line. It
can stop the descriptor port with
``CTRL.DESC_ENABLE``, limit the outstanding lines with ``SLOT_LIMIT``, and read
errors from ``ERROR``.

Resets
------

``rst_n`` resets the main domain and ``presetn`` the APB interface, each alone.
Both are active low and may be asserted asynchronously. Hold each low for at
least 4 ``pclk`` cycles with both clocks running, because the block's flops
reset synchronously. The block synchronizes the release itself.

Scan
----

The block has 21 scan chains on ``scan_in`` and ``scan_out``. Chains 0 to 4
belong to the top (0 to 3 on ``clk``, 4 on ``pclk``) and have their pins on the
west edge. Chains 5+4s to 8+4s belong to slice s and have their pins on the
north edge above it. In shift mode run ``clk`` and ``pclk`` at 10 ns, hold
``scan_en`` at 1 and both resets high. The scan budgets are half the shift
period. The hand-off gives each chain's length and inversion parity.

Power
-----

The block draws about 290 mW, 3.6 W/mm2 over its area (an estimate, with 6 mW for
each ``fakeram_256x128`` and 3 mW for each register file). The top carries power
on an M8 and M9 mesh and signals on M1 to M7.

The IR budget of 2% a rail is shared as 1.6% for the top and 0.4% for each
slice. The top's share assumes M9 bumps for each rail at a 50 um pitch, with
pads of 16 um. That is an assumption, checked by a first IR run on the
floorplan. Scaled from a mesh of this kind, 3.6 W/mm2 may need a denser M8 and
M9 mesh or a bump pitch of about 37 um, and the IR run states which you must
provide.

Hand-off views
--------------

You receive, for ``sgu_top`` with its four slice instances:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - full layout, slices merged
   * - LEF
     - abstract with pins, obstructions on M1 to M7, power pins on M9
   * - Liberty
     - slow (SS, 0.63 V, 100 C) and fast corners, each written in its own
       session
   * - netlist
     - Verilog, top and slice, scan stitched
   * - SPEF
     - one for each corner and level
   * - SDC
     - ``func`` and ``shift`` modes, port budgets from the mean arrival

The SRAMs in these views rest on the kit's abstract, typical-only models, so
every timing figure that involves them is an estimate.
