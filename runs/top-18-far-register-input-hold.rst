Top run 32: a buffer of its own for the far register, hold at the inputs for the flat mean, and a threshold touch-up
====================================================================================================================

Top run 31 left one clock pin over the slew limit, and flat hold and skew at FF 2.0 and 3.0 ps
worse than top run 28's. Top run 32 is top run 31's placement (RTL 11d69c9, slice run 26's views)
run again from the tree stage with the changes below, which come from reading top run 31's tree,
its paths and its flat clock arrivals. The slice is unchanged (slice run 26).

What top run 31 showed
----------------------

* The slow clock pin: the tree builder had hung ``u_release.bus_valid`` straight on a second-level
  node of the register tree (``clkbuf_2_0_0_clock_top_root_net_regs``, a BUFx16f driving 20 leaf
  and file buffers), 108.4 um from the node's buffer. It was the only register farther than 42 um
  from a node that also drives tree buffers.
* Hold at FF, flat: the input paths that miss flat (``desc_data[73]`` to
  ``u_contexts.g_context[1].left[4]`` first, -17.9 ps) hold with +10.2 ps at the top alone. Flat,
  the port budgets count from the register nearest the mean over both levels; at FF the 19,804
  slice registers average 347.3 ps and the top's 6,392 average 389.2 ps, so that mean (357.6 ps)
  lies 31.6 ps before the top's own. The slices are early at FF even without pads (slice 0: 360.1
  ps): their trees are LVT and scale more between the corners than the top's SLVT tree and wires.
* Skew at FF, flat: from ``u_slice3/u_prefix/out_index[0]`` (316.0 ps) to the register file
  ``u_scoreboard.u_store.g_shallow.g_part[3]``'s write clock (429.0 ps), 10.3 ps after the top's
  latest register. The file buffers stood beside their pins, 40 to 77 um from their feeding node,
  and at SS that wire and the file buffer took 66 ps against 30 ps for the node's leaf buffers.

Changes
-------

* Tree stage (``flow/top/clock_tree_slew.tcl``): a register hung straight on a node that drives
  other tree buffers, farther than 60 um from it, gets a BUFx4 of its own beside it before any
  wire is routed (one: ``u_release.bus_valid``, on ``clock_sink_0``).
* Tree stage (``clock_files_balance`` in ``flow/top/clock_trunk.tcl``): a register file's clock
  buffer more than 15 ps after the top's mean at the slow corner is fed one level up where that
  brings it nearer the mean. On top run 32 one level up was 50 to 58 ps earlier for each of the six
  buffers over the threshold (up to +21.7 ps), and it moved none.
* Hold ECO (``flow/top/port_hold.tcl``, ``TOP_ECO_INPUT_HOLD=10``): the repair asks 10 ps more
  hold at the inputs that the top's registers capture (``desc_*``, ``mreq_ready``, ``mret_*``) than
  the constraints do. The whole 28 ps was not asked: on top run 31 some of
  ``u_scoreboard.captured_data``'s capture registers had about 22 ps of setup at SS
  (``captured_data[399]``: +21.8 ps), and a delay cell takes about 1.6 times as long at SS as at
  FF. On top run 32 that register has +45.8 ps, and the input paths' worst setup is +9.4 ps
  (``desc_valid`` into ``u_contexts.g_context[6]``'s clock gate).
* Threshold touch-up (``flow/common/eco_touch.tcl``, ``make top-eco-touch``), between the hold ECO
  and the final stage: setup paths under 5 ps at SS on the hold ECO's routed database get faster
  thresholds, with the clock network kept, no cell moved, no wire changed and hold guarded.

Tried and left out
------------------

* The input hold margin at 25 ps in the tree stage's and global route's repairs as well: the tree
  stage's hold repair put two HB4 delay cells on ``mret_data[412]`` and the stage ended at -33.8 ps
  of setup at SS, against -21.2 ps without the margin, so the margin went to the ECO alone, at 10 ps.
* The register file clock buffers placed at most 20 um from their node, on the way to the pin (a
  trial of the tree stage in a work folder of its own): before the balance step they came 15 to 39
  ps after the mean at the slow corner, later than beside their pins (10 to 22 ps); after it, 12 of
  the 18 were fed one level up and six still stood 15 to 28 ps late. Not kept.

At the tree stage and global route
----------------------------------

On the tree stage's placement estimate (4_top_clock.rpt) the skew over both levels at the fast
corner was 105.5 ps against top run 31's 113.7 ps, the top's latest register 466.2 ps against
474.5 ps: ``u_release.bus_valid`` had been the top's latest sink at FF. At global route the two
runs read alike (fast corner 538.8 and 135.0 ps against 541.6 and 137.2 ps; slow corner 745.2 and
94.4 against 745.8 and 94.9 ps). The tree stage ended at -21.2 ps of setup and +6.8 ps of hold
(top run 31: -15.9 and -3.8 ps), and global route's repair at -85.8 ps and -5.5 ps (top run 31:
-78.6 and -10.0 ps), with 178 cells added.

Routing and the ECO
-------------------

Top run 32 took 6 min for the tree stage, 6 for global routing, 18 for detailed routing (7
iterations, no violation left) and 26 for the ECO, whose hold route met DRT-1231 once
(``u_reader.u_row_stream.buffer_read[1]``'s scan input) and routed clean at the second attempt,
at 8 threads from global routing on. The ECO swapped 11 cells to another threshold, took 6 pads
out of the slices' taps and resized 3 (slices 1 to 3 came within 5.7 ps of the aim, 4 ps before
the top's mean of 516.3 ps at SS on the session's extraction; slice 0, with no pads, 8.5 ps before
the mean), split no clock net (every clock pin within 54.5 ps at typical), and added 210 hold
buffers. After its routing its own extraction read -0.02 ps of setup at SS, on ``desc_data[99]``
into ``u_contexts.g_context[6].fields[99]``, through three HB4 delay cells that the earlier
repairs had put on the input's shared branch. Sign-off's timing checks alone on that database
(``--only slack,clocks,electrical``, its own folder) read -0.7 ps there, with the clocks and
electrical checks passing.

The threshold touch-up then ran on the hold ECO's database. Its first version (top run 32a)
swapped one cell on that path and read +10.1 ps; sign-off on the result ended OPEN with 28 passed
(levels), setup +9.4 ps at SS and hold +9.5 ps at FF, and flat timing missed hold at FF by -17.2
ps on 246 endpoints, the worst at inputs into ``u_scoreboard.captured_data`` and ``u_contexts``
that held with +12.1 to +16.0 ps at the top alone and had 150 to 270 ps of setup at SS: the hold
ECO's repair had left them under its margin. The touch-up's hold step, added then, found 57
endpoints under 10 ps (with the input hold) and swapped 50 cells to a slower threshold, which
brought 50 of them to 10 ps with the worst setup slack kept at +10.1 ps. That is top run 32.

Sign-off
--------

The top's sign-off on top run 32 (``--record``)::

    PASS  clocks       16 of 16 items passed
    PASS  slack        48 of 48 items passed
    OPEN  levels       0 of 1 items passed
    figures: ... power_mw=327.81 period_ns=0.943 setup_slack_ns=0.009415 hold_slack_ns=0.00952
    SIGNOFF OPEN sgu_top (not signed off): 28 passed; open: levels

Setup at SS +9.4 ps (``desc_valid`` to ``u_contexts.g_context[6]``'s clock gate enable), +142.1
ps at TT, +189.1 ps at FF; output setup +21.7 ps (``u_slice3/scan_out[3]`` to ``scan_out[20]``);
hold at FF +9.5 ps (a context register's output into another's scan input), +17.2 ps at TT, +32.2
ps at SS; clock-pin slew 54.6 ps at TT (6,457 pins, none over 60); port register skew 25.4 ps at
SS; static drop 0.859% on VDD and 1.301% on VSS (at
``clock_file_u_scoreboard_u_store_g_shallow_g_part_5__u_regfile_u_macro_rclk``); 327.8 mW; 29,023
cells. The pending row ``sgu_top:clocks`` was taken out. Top run 32a's sign-off, on the database
before the touch-up's hold step, gave the same worst slacks and the same verdict.

Flat over both levels (``make flat``, top run 32 with slice run 26)
-------------------------------------------------------------------

=====================================  ===============  ===============  ===============
figure                                 top run 28 (1)   top run 31       top run 32
=====================================  ===============  ===============  ===============
setup at SS                            -16.8 ps, 4      -15.5 ps, 4      -15.4 ps, 4
hold at FF                             -15.9 ps, 40     -17.9 ps, 291    -15.4 ps, 246
insertion at SS                        599.3 ps         596.9 ps         596.9 ps
skew at SS                             95.5 ps          83.4 ps          81.6 ps
skew at FF                             110.0 ps         113.0 ps         109.4 ps
IR drop, both levels added             --               1.645%           1.632%
=====================================  ===============  ===============  ===============

(1) with slice run 24, whose figures slice run 26 repeats.

Top run 32a, before the touch-up's hold step, gave the same clock figures and -17.2 ps of hold at
FF on 246 endpoints. The hold and the skew at FF are now within the figures listed for top run 28;
neither meets its target. At FF the top's registers average 391.6 ps and the slices' 347.3 ps (at
SS 553.9 and 549.1 ps); the worst hold path is now ``scan_in[1]`` into
``u_registers.slot_limit_field[4]``'s scan input, an input that the ECO's input hold leaves out,
with the reference register at 310.0 ps and the capture register at 407.6 ps. The skew at FF runs
from ``u_slice3/u_prefix/out_index[0]`` (316.2 ps) to ``u_scoreboard.u_store.g_shallow.g_part[3]``'s
read clock (425.5 ps). At TT: insertion 479.1 ps, skew 90.5 ps, setup +87.1 ps, hold +17.0 ps.
SLVT is 12.75% of the top's cells and 2.46% of the chip's.

A weakness found on the way: the hold ECO's last step (``flow/common/eco_hold.tcl``), which puts a
delay cell on each endpoint that the repair left under its margin, selects those endpoints with
``-slack_max`` given in seconds while the session's time unit is the picosecond, so it takes only
endpoints under 0 ps. It is left as it is, since mending it changes the recorded runs' ECO; the
touch-up's hold step, which gives the threshold in the session's unit, covers that case on the top.

Scan shift on the routed netlists passes (``make scan-shift``: 21 chains, the pclk chain 59 flops,
368 s).
