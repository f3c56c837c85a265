Slice run 12: hold timed on the reset-gated read-port outputs
==============================================================

Run 12 rebuilds the slice from synthesis after one change to its functional constraints
(``flow/sdc/sgu_slice_func.sdc``): the false path ``-hold`` from ``rst_n`` to ``rd_ready`` and
``rd_rvalid`` is gone, so those two port-to-port paths are timed for hold as well as setup (both
minimum budgets are 0). Slice run 11's sign-off had read ``rst_n``, whose every path had hold cut,
as an asynchronous input with unbounded paths (``constrained``, ``port_hold``). Every stage ran at
the committed thread counts: six up to placement, eight from the tree on. The machine was new, so
every stage ran from an empty ``build/``; the top's run 12 ran beside it from the tree database on.

Implementation
--------------

Every figure of the implementation equals slice run 11's to the digit: the tree stage (setup
-7.86 ps, hold +0.32 ps, 1,330 hold buffers), the global routes before and after their repair
(-49.97 / -80.13 ps and -26.61 / -14.00 ps, 1,686 cells added), detailed routing (zero violations
in its 29th iteration, the same count after each iteration), and the ECO::

    18512 3748 2927 274 106 54 49 47 42 42 36 36 5 5 4 4 4 4 4 3 3 2 2 2 2 2 1 1 0

    ECO before: worst setup slack -74.72 ps, setup TNS -1993.69 ps, worst hold slack -29.00 ps
    ECO: 79 cells swapped to another threshold
    ECO after: worst setup slack 5.55 ps ...

The two reset-gated paths have 106 ps of hold slack at SS on the tree stage's placement estimate
(``rst_n`` to ``rd_rvalid``: 114 ps against 8 ps of uncertainty), so no stage had anything to
repair on them. Detailed routing took 1 h 58 min at eight threads (57 min on run 11), since the
top's placement, tree and global routing ran beside it on four more threads.

Sign-off
--------

The recorded run (``signoff run signoff/sgu_slice.toml -j 6 --record``, 23 min beside the top's
detailed routing) ended::

    PASS  constrained  19 of 19 items passed, 582 s
    figures: ... setup_slack_ns=0.005555 hold_slack_ns=-0.029003 timed_endpoints=23270 exceptions=5
             excepted_endpoints=4 max_delays_ns=0.943
    SIGNOFF OPEN sgu_slice (not signed off): 24 passed; open: slack, clocks, electrical; not
    applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``constrained`` now passes, and the exceptions fall from 6 to 5 (excepted endpoints 6 to 4). The
open items and their figures are those of slice run 11, since the layout is the same: hold -29.0 ps
at FF (145 of 10,564 endpoints), -11.2 ps at TT (12), -7.6 ps at SS (3) in both modes; clock-pin
slew 89.3 ps at TT against 60 (2 pins); one port register's skew 58.6 ps against 47.2; 440 pins
over the slew limit at SS, three hold buffers over their capacitance limit and ``scan_out[0]`` and
``scan_out[1]`` without a port buffer. An early run on the placed database
(``--early ... 3_5_place_dp.odb``) failed only on the pending row that had kept its ``port_hold``
finding open, which was then removed with the row ``sgu_slice:constrained``.
