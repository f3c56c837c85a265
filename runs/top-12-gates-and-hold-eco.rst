Top run 23: clock gates at their registers, and the hold ECO routed
===================================================================

Top run 23 was built from top run 21's placed database with the clock gate move of commit 74a62f8
(judged on global routes only as top run 22), the tree balanced on the routed slice's views, and
the hold ECO with setup sizing. It ran on flow commits 15a8485 (tree to routing) and 7e113ed (ECO).
Its tree and routing read slice run 15's final views; its ECO, final stage and sign-off read slice
run 17's.

The tree
--------

The tree stage moved 97 clock gates to their registers' centroid as ICGx4 and read the slices'
latency from the routed slice (``TOP_SLICE_CLOCKED`` is now the slice's ``6_final.odb`` with its
SPEF). Top run 21 had balanced its taps on slice run 14's tree-stage views, and flat timing then
found the slices' registers spread from 537.6 ps (slice 0) to 676.0 ps (slice 3) at SS. The tree
stage's log::

    Clock: 97 clock gates moved to their registers as ICGx4
    Clock: top registers 6392, mean 579.8 ps, target 617.7 ps with 285.1 ps inside the slices
    Clock: clock_top_root padded with 2 buffers to 622.3 ps, target 617.7 ps
    Clock: clock_tap_u_slice0 padded with 0 buffers to 332.0 ps, target 332.6 ps
    Clock: clock_tap_u_slice3 padded with 10 buffers to 331.4 ps, target 332.6 ps

On the global routes the four slices' clock pins stood within 16.5 ps of each other at SS (344.2 to
360.7 ps) and the top's port registers spread 30.9 ps.

Routing and the ECO
-------------------

The first routing iteration left 13,853 violations (run 21: 13,766) and the router reached zero in
5 iterations, 18 minutes. The threshold swaps (76 cells) took setup at SS from -92.1 to -7.9 ps,
the rest on the enable of u_staging's clock gate, every cell on that path already SLVT::

    _34748_/Y (NAND2x2_ASAP7_75t_SL)   1213.27 ^ u_staging.u_staging_gate.u_icg/ENA (ICGx4_ASAP7_75t_R)
    library setup time  -80.79          slack -7.94

The hold ECO then ran with ``ECO_REPAIR_DESIGN=1`` (6 slew buffers), ``ECO_SETUP_SIZING=1`` at a
20 ps margin (38 cells up-sized, 15 threshold swaps, 6 pin swaps: setup +13.4 ps on the estimate),
and 166 hold buffers. Its routing reached zero violations at the first attempt, in 8 iterations.
A trial in its own build folder on slice run 15's views had shown the margin's need: at 5 ps the
routed result was -4.1 ps, on the carry chain into ``u_registers.line_count[31]``, whose capture
clock arrives 70.7 ps before the launch clock. Another trial ran ``repair_design`` after the hold
buffers and stopped with RSZ-0074 on a net that a hold buffer had split, so it runs before them.

Sign-off on top run 23 was recorded (``signoff run --record``). Its verdict is OPEN: every check
that fails stands in ``signoff/pending``, which names clocks, electrical and levels; the slack row
is removed, since every slack item passes in both modes at every corner.

=========================================  =====================  =====================
figure                                     top run 21             top run 23
=========================================  =====================  =====================
tree stage, setup / hold                   --                     -6.1 / +7.6 ps
global route after repair, setup / hold    -102.4 / -25.7 ps      -94.7 / +1.1 ps
first routing iteration                    13,766                 13,853
threshold swaps                            73                     76
hold buffers                               none                   166
sign-off setup, SS / TT / FF               +5.4 ps at SS          +8.1 / +148.8 / +214.9
sign-off hold, FF / TT / SS                -16.1 / -7.6 / -1.7    +9.7 / +15.5 / +11.9
port register skew, SS                     95.6 ps                pass
clock-pin slew, TT                         101.8 ps on 20 pins    66.5 ps on 10 pins
pins over the slew limit, SS               14 (388.5 ps)          8 (324.4 ps)
static drop, VDD / VSS                     0.911% / 0.832%        0.910% / 0.833%
routing, DRC, LVS                          pass                   pass
verdict                                    FAIL, 22 passed        OPEN, 26 passed
=========================================  =====================  =====================

What is left
------------

- Clock-pin slew of 66.5 ps at TT on 10 pins: the leaf buffer
  ``clkbuf_leaf_7_u_scoreboard.capture_clk`` (BUFx12f) drives 24 capture registers spread over
  35 by 29 um, inside the tree builder's 60 um cluster diameter. A smaller diameter for the
  scoreboard's gated trees is the next fix and is not built.
- 8 pins at SS up to 324.4 ps over the 320 ps slew limit, on the routed wires.
- The slice's level: slice run 17 ends OPEN.
