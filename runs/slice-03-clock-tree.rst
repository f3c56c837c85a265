Slice runs 6 and 7: the clock tree
==================================

Runs 6 and 7 took the slice from its placed database (``3_place``) through the clock tree (``4_1_cts``) at
both corners, SS for setup and FF for hold, with the tree built on BUFx12 and its wires estimated on
M5. The constraints are read again once the tree is built, so that the port budgets count from the
registers' mean arrival, and setup and hold are then repaired together.

Run 6: three faults
---------------------------

Run 6 stopped in hold repair with ``RSZ-0060`` (maximum buffer count) after 7,003 hold
buffers and 4,664 endpoints still missing, the worst at -192 ps. A session of its own on the same
tree showed three causes.

1. The banks' clock pins, taken off the clock net before the tree, had been joined to the nearest
   register leaf net. That net already carried 151 fF, and the pin lay up to 88 um away, so the
   banks were clocked about 180 ps after the registers that write them::

       clkbuf_3_6__f_clk_regs/Y (BUFx12f_ASAP7_75t_L)    194.05
       u_banks/g_bank[3].u_sram/u_macro/clk               373.36   slew 403 ps (FF)
       slack (VIOLATED)                                  -209.95   wd_in[35] hold

   Each bank now gets a buffer of its own in the rows below its clock pin, fed from the net on
   the register tree at which the bank's clock arrives nearest the registers' mean latency at SS.
   In run 7 the five banks arrive at 292.7 to 302.5 ps against a mean of 296.2 ps.

2. ``rd_ready`` and ``rd_rvalid`` missed setup by 336 ps on the raw ``rst_n`` path. With
   ``set_max_delay -ignore_clock_latency``, the input delay still counts from the reference
   register's arrival (337 ps), but the required time does not. The bound was removed, so the path
   is timed by its input and output budgets, in which the latency cancels; the hold exception stays.

3. Setup from ``scan_en`` to the clock gates' SE pins missed by 153 ps, since a clock gate is
   clocked near the root (103 ps) while ``scan_en`` arrives with its 471 ps budget behind a tree to
   5,000 loads. In the functional mode ``scan_en`` is held at 0, and the shift mode times it at
   10 ns, so the flow's own session leaves it out of setup repair (``set_false_path -setup`` in the
   tree hook, not in the committed constraints).

Cluster size
------------

The register skew then decided how many hold buffers the scan paths needed. Four trees were built on
the same placement and their register latencies compared (banks excluded, SS, placement parasitics):

==========================================  ===========  ===========  =========
tree builder settings                       min (ps)     max (ps)     mean (ps)
==========================================  ===========  ===========  =========
defaults                                    338.6        449.0        390
``-balance_levels``                         290.3        400.7        339.0
clusters of 10 sinks within 20 um           291.0        417.3        351.8
clusters of 30 sinks within 20 um           279.3        388.5        339.7
clusters of 20 sinks within 30 um           275.9        361.9        321.7
==========================================  ===========  ===========  =========

The last setting was kept (``CTS_CLUSTER_SIZE = 20``, ``CTS_CLUSTER_DIAMETER = 30``). The default
row comes from the first attempt's database, the others from the same placed database.

Run 7
-----

=================================  ==================
figure                             run 7 (``4_1_cts``)
=================================  ==================
setup WNS, SS                      +6.88 ps
hold WNS, FF                       +4.10 ps
hold buffers                       8,728 (area +5.6%)
cells after repair                 41,097 with taps
registers' mean latency, SS        296.2 ps
=================================  ==================

The hold margin in the flow is 8 ps, since hold inside a block reads 4 to 6 ps worse in flat timing.
Most of the hold buffers sit on scan paths between neighbouring flops on different gated trees.

Run 7 at global route
---------------------

Global routing of run 7 did not converge: after 30 extra iterations the router disabled the clock
nets' non-default rules and started again, and the run was stopped. The placed cells per 8 um bin
showed the cause. The first pipeline stages gather at the west edge, where the bus enters, and the
tree's 8,728 hold buffers landed beside their flops, so the west 24 um of the slice reached 80 to 97%
of its area in cells (5,282 cells of the keep stage lie in the first 20 um), while the rows under the
banks stayed near 55%.

Run 8 therefore changes two things and keeps the floorplan:

* ``PLACE_DENSITY`` 0.62 to 0.56, so that global placement spreads the west stages further east;
* the HB delay cells are freed for the stages from the tree on (the platform's ``*xp*`` pattern bars
  them with the weak cells), so that hold repair uses one delay cell where it chained buffers.

Run 8
-----

With the placement spread further and the HB cells free, the tree stage needed 2,025 hold buffers
(against 8,728 in run 7), and ended at +1.99 ps of setup at SS and +7.16 ps of hold at FF. The west
bins still reach 90 to 96% in places.

Global routing of run 8 with the platform's derate again did not converge. With the derate at a
tenth (``flow/slice/global_route_pre.tcl``) and five congestion iterations, 755 gcell edges stayed
over, most of them on M6 above the banks, where the bus to the east edge (551 bits, pins on M6 over
the full height), the write data and the read data all cross::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              246777         97471           39.50%             4 /  0 / 108
    M5              331480        119031           35.91%             0 /  4 / 71
    M6              320694        169803           52.95%             2 /  0 / 574
    Total          1465341        664699           45.36%             7 /  5 / 755

The incremental reroute after the stage's own repair ran its congestion iterations for over 20
minutes and was stopped; the routing stage now skips that repair (``SKIP_INCREMENTAL_REPAIR``) and
leaves the remaining overflow to detailed routing.

Run 8 in detailed routing
-------------------------

Detailed routing of run 8 fell from 17,031 violations after the first iteration to 540 after the
fourth, 234 after the eighth and 98 after the fourteenth, then stood between 76 and 122 for the next
26 iterations. It was stopped in its 41st iteration at 79, since the remaining 23 iterations would
have outlasted the time left for a sign-off run. Of the 237 markers in the report after iteration 5, 224 lie within
4 um of the north edge above the banks, where the 512 read-data pins stand on M5 at about 0.13 um
apart straight over the banks' tops: shorts and spacing between neighbouring read-data wires on M5
and M6, and between those wires and the banks' obstructions and the M5 supply straps. The banks are
flush with the north edge of the core, so each read-data wire reaches its pin over the bank on M5
and M6 alone. Moving the banks a few rows down from the north edge, or spreading each quarter of
``rd_rdata`` wider than its bank, are the floorplan changes to try next; both change the slice's
pins or outline and were not attempted in this pass.
