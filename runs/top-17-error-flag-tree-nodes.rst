Top run 31: the error flag kept through a main reset, and the tree's slow nodes mended
======================================================================================

The registers now keep their access error flag through a main reset, as they keep the read data
(commit 11d69c9): the APB side can still take an acknowledge up to edge P, one ``pclk`` edge after
``rst_n`` falls, and an unmapped or unaligned access pending then completed with ``apb_slverr`` = 0.
The top was laid out again from synthesis on that RTL, with three changes to its tree stage that
come from reading top run 29's paths and tree. The slice is unchanged (slice run 26) and was signed
off again on the same GDS.

The APB bench
-------------

``apb_error_reset`` (``tb/apb/sgu_apb_tb.sv``) lets ``rst_n`` fall at 50 points over the four
``pclk`` cycles after the setup edge of an unmapped read (0x01C), an unaligned read (0x002), a
write to 0x020 or a read of 0x101, in turn, and requires every one to complete with slverr and
rdata 0. On the mended RTL 25 complete on the acknowledge up to P and 25 on the reset. On the old
RTL (``make bench-apb-error-fault``, which applies ``tests/cases/bench/access_error_reset.patch``
to a copy) 8 of them complete without slverr at P+0, the first::

    BENCH FAIL cycle 3110:  read of 0x002 pending at a main reset 10.15 ns after its setup edge
    answered slverr 0 with 0x00000000 at P+0, expected slverr with 0

``make bench`` runs 16 runs, all pass, in 4.0 s of simulation.

What top run 29 showed
----------------------

Flat at SS the latest sinks were the top's own registers behind ``u_reader``'s leaves (606.6 ps)
and the register files (608.7 ps). Their clock path::

     2    4.08   13.86   47.13  210.31 ^ clock_trunk_0/Y (BUFx16f_ASAP7_75t_SL)
     ...
     5   18.99   24.56   19.78  466.49 ^ clkbuf_0_clock_top_root_net_regs/Y (BUFx12f_ASAP7_75t_SL)
    17   69.87  107.25   55.24  521.73 ^ clkbuf_2_1_0_clock_top_root_net_regs/Y (BUFx8_ASAP7_75t_SL)
    24   20.06   31.38   78.40  600.13 ^ clkbuf_leaf_17_clock_top_root_net_regs/Y (BUFx12f_ASAP7_75t_SL)
                 35.78    6.43  606.56 ^ u_reader.data_base[11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)

Each of the four second-level nodes of the ungated register tree was a BUFx8 driving 16 to 21
leaf and register file clock buffers over about 50 x 60 um; on the tree stage's own estimate their
loads already saw 115 to 170 ps of slew at the slow corner. The same nodes set the FF hold misses
of the input ports: ``u_registers.settle[0]`` behind ``clkbuf_2_0_0_clock_top_root_net_regs``
(75.5 fF) was clocked 92 ps after the port budgets' reference register at FF.

The register files' clock buffers stood where legalization had put them beside each file's west
edge, between the M5 straps, and the VDD drop peaked at one of them (11.5 mV).

Tree stage changes
------------------

* ``flow/top/clock_tree_slew.tcl``: every tree node whose loads see more than 60 ps at the slow
  corner on the placement estimate takes a BUFx16f before the repairs (10 nodes: the four
  second-level nodes of the register tree and six first-level nodes of the gated trees of
  ``u_release``, ``u_scoreboard``'s capture clock and ``u_staging``).
* The register files' clock buffers are built as BUFx12f (``TOP_FILE_CLOCK_BUFFER``), the cell
  the ECO's pad trim gave all 18 on top run 29, take the nearest free row place and stand centred
  on the nearest M5 VDD strap, locked through the stage's legalizations.
* Tried and left out: splitting slow nodes in the tree stage (halves fed from the node's input
  net lengthened that net, and the slew at the new halves' loads did not fall), and a clock layer
  range for global routing (``set_routing_layers -clock M4-M7``), with which the router's guides
  still kept the leaf nets on M2 and M3.

A first attempt snapped the file buffers to the nearest row spanning their pin's x, which for the
files along the north edge lay 27 to 61 um away; its ECO stopped when the clock slew stage met
116.5 ps at typical on such a one-pin net. The buffers now take the nearest row place in x and y.

At global route, on the tree's placement estimate (slow corner unless named); the first attempt
and the trial without node sizing both had the file buffers on the far rows:

==================================  ============  ===============  ==============  ============
figure                              top run 29    first attempt    without sizing  top run 31
==================================  ============  ===============  ==============  ============
top registers, latest               710.0 ps      697.9 ps         703.9 ps        698.3 ps
register file clock pins, latest    754.6 ps      720.5 ps         736.9 ps        687.0 ps
insertion over both levels          803.9 ps      767.4 ps         785.7 ps        745.8 ps
skew over both levels               151.2 ps      117.0 ps         133.5 ps        94.9 ps
skew, fast corner                   177.8 ps      168.6 ps         173.0 ps        137.2 ps
setup after repair                  -81.6 ps      -78.6 ps         -76.7 ps        -76.7 ps
hold after repair, fast corner      -8.6 ps       -10.0 ps         -18.4 ps        -9.2 ps
==================================  ============  ===============  ==============  ============

The node sizing takes about 18 ps off the insertion on the estimate (first attempt against the trial
without it), and the file buffers beside their pins another 22 ps.

Routing and the ECO
-------------------

Top run 31 took 5 min for the tree stage, 5 for global routing, 14 for detailed routing (8
iterations, no violation left), 17 for the ECO and 5 for the final report and GDS, at 8 threads
from global routing on. The ECO swapped 26 cells to another threshold, took 6 pads out of the
slices' taps and resized 3 (no register file buffer was left to size), split three clock nets in
its clock slew stage, and added 206 hold buffers; its hold route ended without a DRT-1231 stop.

=====================================  ============  ============
figure                                 top run 29    top run 31
=====================================  ============  ============
hold ECO estimate, setup at SS         --            +17.7 ps
hold ECO estimate, hold at FF          +10.0 ps      +10.0 ps
routed and extracted, setup at SS      +7.1 ps       +11.9 ps
routed and extracted, hold at FF       -10.6 ps      +2.4 ps
routed and extracted, hold at TT       --            +14.9 ps
=====================================  ============  ============

The clock slew stage halved ``clknet_2_0_0_clock_top_root_net_regs`` for one slow sink,
``u_release.bus_valid``, which the tree builder had hung straight on that second-level node 108 um
from its buffer. The halving moved ten leaf and file buffers to the new buffer and left the
register where it was, and sign-off's first run on this database found it at 137.7 ps of clock-pin
slew at TT, against 60 ps. Two more ECOs were run on the same routed database with a buffer of its
own in series in front of that register (``ECO_CLOCK_ISOLATE``): in place of the halving (second
ECO) and after it (third ECO). Both met DRT-1231 in the hold route at
``u_release.bus_data[343]``'s scan enable, beside the new buffer; after the restart the second
ECO's extracted setup at SS was -26.6 ps on 11 input-port paths (``scan_in[1]`` to
``u_registers.slot_limit_field[4]`` first, through three hold buffers), and the third was ended
during its restart. The first ECO was run again on a copy and gave the same report to the hundredth
of a picosecond; it is top run 31, and the option is off.

Sign-off
--------

The slice's sign-off was run again on slice run 26's GDS with ``--record``: SIGNOFF OPEN, 27
passed, open electrical, every figure as before. The top's first sign-off on this database was
stopped after its clocks check had failed on the one pin, and run again with the pending rows
brought to the result (the rows for the top's slack and static drop taken out, one for its clock
slew added)::

    OPEN  clocks  slew/func/TT: 137.72 ps (at most 60), u_release.bus_valid$_SDFF_PN0_/CLK;
          1 of 6457 pins over
    figures: ... power_mw=327.76 period_ns=0.943 setup_slack_ns=0.011527 hold_slack_ns=0.002442
    SIGNOFF OPEN sgu_top (not signed off): 27 passed; open: clocks, levels

Setup at SS +11.5 ps (``scan_in[3]`` to a capture register's scan input), output setup +21.1 ps
(``u_slice3/scan_out[3]`` to ``scan_out[20]``), hold at FF +2.4 ps (a capture register into a
register file's write data); static drop 0.859% on VDD and 1.314% on VSS, at
``clock_file_u_scoreboard_u_store_g_shallow_g_part_5__u_regfile_u_macro_rclk``; port register skew
26.7 ps; 29,079 cells.

Flat over both levels (``make flat``, top run 31 with slice run 26)
-------------------------------------------------------------------

=====================================  ===============  ===============  ===============
figure                                 top run 28 (1)   top run 29       top run 31
=====================================  ===============  ===============  ===============
setup at SS                            -16.8 ps, 4      -16.5 ps, 8      -15.5 ps, 4
hold at FF                             -15.9 ps, 40     -35.4 ps, 293    -17.9 ps, 291
insertion at SS                        599.3 ps         608.7 ps         596.9 ps
skew at SS                             95.5 ps          90.8 ps          83.4 ps
skew at FF                             110.0 ps         116.4 ps         113.0 ps
IR drop, both levels added             --               1.973%           1.645%
=====================================  ===============  ===============  ===============

(1) with slice run 24, whose figures slice run 26 repeats.

The insertion at SS now passes; its latest sink is a register in ``u_slice2``'s banks (596.9 ps),
the earliest ``u_staging.staging[305]`` (513.5 ps). At FF the earliest sink is
``u_slice3/u_prefix/out_index[0]`` (316.0 ps) and the latest a register file's write clock (429.0
ps): the top's registers average 389.2 ps and the slices' 347.3 ps, since the pad trim matches the
slices at SS and the pads' delay falls more towards FF than the trunk's wires do. Hold at FF misses
on input ports (``desc_data[73]`` to ``u_contexts.g_context[1].left[4]`` first): flat, the port
budgets' reference register is clocked at 309.5 ps, and that capture register at 405.3 ps. Both are
better than top run 29's and 2.0 and 3.0 ps worse than top run 28's. A later aim for the slices at
SS would take some of the FF skew off, but the slices now hold the latest sinks at SS, 3.1 ps under
the limit, so it was not run.

Scan shift on the routed netlists passes (21 chains; the pclk chain 59 flops), the reset
simulation passes (798 cycles), the return path is 11 cycles, ``make views`` checks its 23 files,
and SLVT is 13.02% of the top's cells and 2.50% of the chip's.
