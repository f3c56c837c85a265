Top run 33: the clock pin clear of the M5 straps, and the layout built again from an empty build folder
========================================================================================================

What was wrong
--------------

The top's ``clk`` pin was placed "midway between the last two M5 straps that reach the south
edge" (``flow/top/pins.tcl``). Those two are a VSS strap (x 736.340 to 736.460 um, from y 0.247
um) and a VDD strap (x 736.532 to 736.652 um, from y 0.517 um) 0.072 um apart, so the pin, 0.024
um wide on its track, stood at x 736.464 to 736.488 um, 4 nm from the VSS strap over 0.153 um of
parallel run: M5.S.1 at (736.464, 0.324) um in top run 32's GDS. Sign-off's drc check reads the
kit's deck on 178 of the die's 888 windows of 10 um, and its default draw did not cover that
corner. The same pin placement was found on a first placement of this run, before routing, by
reading every port pin's distance to the supply shapes on its layer (only ``clk`` was under
the wide-metal spacing; the north ports all keep 0.076 um or more).

Changes
-------

* ``flow/top/pins.tcl`` (commit 469ccc9): the strap clearance that the north ports had is a
  procedure for both edges; ``clk`` takes the nearest M5 track that keeps the wide-metal spacing
  from every strap ending within 1 um of the south edge: x 736.752 to 736.776 um, 0.100 um from
  the VDD strap (``doc/images/sgu_top_clock_pin.png``, ``make top-clock-pin-picture``). The north
  ports are placed as before.
* ``signoff/rules/edge_spacing.drc`` (commit 365d113), an own deck in both sign-off
  configurations: M4 to M7 spacing at each layer's S.1 minimum with euclidean metrics over drawn
  and pin shapes, which sign-off runs over the whole GDS; ``make edge-spacing`` runs it alone.
* The hold ECO's leftover step (commits 2b749d0 and e247834) crashed on this run, which left
  endpoints under 0 ps that top run 32 had not: its path objects were read after other timing
  queries. It now reads them into names first, and finds its pins through the timer.
* The touch-up (commit 6920b30) judges its hold guard on the sign-off constraints
  (``flow/top/port_hold_off.tcl``) and keeps no hold swap that takes setup TNS down.

The run
-------

The build folder was empty at the start: slice run 26 was built again (``make slice-final``,
flow of commit 68a8508, about 2 h) and signed off with ``--record``; its figures equal those
recorded for slice run 26 and ``runs/signoff.csv`` did not change. The top was synthesized and
placed again (``make top-place``) and run through ``make top-final``: tree stage 14 min (setup
-15.4 ps, hold +8.0 ps on its estimate, the far register ``u_release.bus_valid`` 102.2 um from
its node, on a buffer of its own), global routing 8 min (after repair -82.7 ps and -26.6 ps),
detailed routing 27 min (8 iterations, no violation left). The hold ECO's repair left
endpoints under 0 ps at FF, and its leftover step put 20 delay cells on them (the first two at
``u_contexts.g_context[4].left[1]`` and ``left[0]``, -16.1 and -15.5 ps); its routing met no
DRT-1231 and routed clean. After it, its own extraction read setup -6.5 ps at SS on
``mret_tag[2]`` into ``u_scoreboard.error_tag[2]``, through three HB4 delay cells that the
repairs had put there for port_hold.tcl's 10 ps of input hold, the capture register clocked
44.5 ps before the ports' reference. The touch-up's first version swapped two cells faster on
that path (+5.2 ps) and then undid both, because its guard read hold with port_hold.tcl's raised
input hold, under which that path already stood at -7.5 ps; its hold step then slowed cells on
other paths and setup TNS fell to -43.1 ps on 13 endpoints. With the changed touch-up it kept
both setup swaps and 37 hold swaps (15 of 36 endpoints brought to 10 ps of the raised hold),
setup +5.2 ps on its extraction.

Sign-off
--------

The top's sign-off on top run 33 (``--record``)::

    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          4 of 4 items passed
    OPEN  levels       0 of 1 items passed
    SIGNOFF OPEN sgu_top (not signed off): 28 passed; open: levels

Setup at SS +4.5 ps (``mret_tag[1]`` into ``u_scoreboard.error_tag[1]``), +142.6 ps at TT, +189.1
ps at FF; output setup +20.9 ps (``u_slice2/scan_out[3]`` to ``scan_out[16]``); hold at FF +7.2
ps (``mret_tag[2]`` into ``u_scoreboard.error_tag[2]``), +18.0 ps at TT, +31.2 ps at SS; clock-pin
slew 53.7 ps at TT; port register skew 42.1 ps at FF (limit 47.2); static drop 0.895% on VDD and
0.833% on VSS; 327.8 mW; 29,265 cells. The own deck ``own/edge_spacing`` passed over the whole
GDS, as it did on the slice's. Sign-off's drc check alone with another draw of windows
(``--only drc --seed 4``, its own folder) also passed: 178 windows, no marker outside the rules
that stock blocks break. ``make edge-spacing`` found no marker on either level, and ``make
edge-spacing-top-fault``, which draws the old pin back into a copy of the top's GDS, found it::

    M5.S.1.any at (736.462, 0.324) um: (736.464,0.22325;736.464,0.4)|(736.46,0.42375;736.46,0.247)
    edge-spacing: FAIL, 2 markers

Flat over both levels (``make flat``, top run 33 with slice run 26)
-------------------------------------------------------------------

=====================================  ===============  ===============
figure                                 top run 32       top run 33
=====================================  ===============  ===============
setup at SS                            -15.4 ps, 4      -13.1 ps, 4
hold at FF                             -15.4 ps, 246    -21.2 ps, 212
insertion at SS                        596.9 ps         609.3 ps
skew at SS                             81.6 ps          102.3 ps
skew at TT                             90.5 ps          116.2 ps
skew at FF                             109.4 ps         134.7 ps
IR drop, both levels added             1.632%           1.226%
=====================================  ===============  ===============

Top run 33 is worse than top run 32 on flat hold and on the clock: the insertion and the skew at
SS and the skew at TT, which passed on top run 32, now miss (pending row ``clock_insertion_skew``). The latest sinks
are the top's: ``u_release.bus_valid`` at 609.3 ps and register file ``g_part[3]``'s read clock
at 607.1 ps at SS, so the top's register tree as placed again is about 10 ps later than top run
32's; the slices are unchanged. The worst flat hold path is the one that the touch-up made faster
for setup, ``mret_tag[2]`` into ``u_scoreboard.error_tag[2]``, which holds with +7.2 ps at the top
alone. SLVT is 12.30% of the top's cells and 2.40% of the chip's. No further layout was run.
