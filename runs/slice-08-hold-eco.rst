Slice trial: hold ECO in four sessions
======================================

Slice run 12's sign-off misses hold by 29.0 ps at FF (145 endpoints), 11.2 ps at TT and 7.6 ps at
SS, and the committed ECO swaps thresholds only. This trial adds hold, slew and capacitance repair
on the routed database (``SLICE_ECO_HOLD=1``, ``flow/slice/eco_hold*.tcl``) in a copy of slice run
12's build, at four threads.

The first attempt repaired and rerouted in one session, as the earlier full ECO mode did, and its
detailed routing stood at 669,337 violations at 30% of the first iteration. Control runs found the
cause: the unchanged database routed from a fresh session stood at 46 violations at 30%, and at
686,750 once ``extract_parasitics`` had run first in the session. Extraction rewrites the wire
encoding of every routed net (39,839 nets), and a database written after it carries the rewritten
wires too. The stage therefore runs in four sessions: extraction to a SPEF, repair on that SPEF
(which writes the restart database and never extracts), detailed routing (which never extracts),
and an extracting report that writes no database.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Hold, block level
     - SS
     - TT
     - FF
   * - before (as sign-off)
     - -7.56 ps
     - -11.15 ps
     - -29.00 ps
   * - after repair, placement estimates for new nets
     - +10.23 ps
     - +10.41 ps
     - +10.00 ps

The repair added 217 hold buffers, 22 buffers and 36 resized cells from ``repair_design``, and a
buffer on each scan output port; setup stayed at +5.55 ps. Detailed routing of the 1,266 touched
nets went 3,375, 276, 229, 10, 7, 5 violations over its first six iterations (each full pass about
30 minutes at four threads) and then held at one, an M3 spacing between a repair buffer's net and
bank 0, through iteration 24, when this record was written. The stage writes no routed database
while a violation is left, so the trial has no sign-off run yet, and ``SLICE_ECO_HOLD`` stays 0 in
the committed flow. 315 slew misses remained on the repair's own parasitics (446 before).
