Top runs 19 to 21: the top routes to zero violations
=====================================================

Top run 18 ended its detailed routing with 100 violations, all on M6 where the return bus leaves
the slices, and sign-off added 58 shorts of north-edge ports with the M5 straps' ends and DRC
markers on the 0.8 um M7 straps. These runs were built from a clean build folder on the slice of
slice run 14 (its tree database for the views), each with the fixes that the one before showed.

Fixes
-----

=================================================  ===========================================  =============
cause                                              fix                                          first in
=================================================  ===========================================  =============
slice bus pins 49 to 71 nm from the slice's        slice pin plan keeps the wide-metal spacing  slice run 14
0.288 um M6 straps (run 18's 100 violations)       (0.072 um) plus half a pin from each strap
north-edge ``rd<s>_rdata`` ports on the M5         a port on a strap's column moves to the      top run 19
straps' columns (58 shorts, 1 LVS short)           nearest free track; 137 of 2,128 move
M7 straps 0.8 um wide against 0.64 (M7.W.2)        0.544 um at a 3.6 um pitch, the same share   top run 19
                                                   of M7
clock trunk of eight 80 um stages                  four stages, one a slice pitch, on a double  top run 19
                                                   width and spacing rule
top M6 straps 0.126 um north of the slices'        offset counted from the core's origin to a   top run 20
straps (12 violations in the channel between       strap's centre line, as pdngen measures it
slices 2 and 3 that no iteration cleared)
a context freed before the index fetcher had       RTL fix (DR-53, ``bench-03-empty-burst``);   top run 21
read it                                            the top rebuilt from synthesis
=================================================  ===========================================  =============

Top run 19's router stopped at 12 violations from its fourth iteration to its 22nd, when it was
stopped. All twelve were M6 spacing between ``VDD`` and a return-bus wire of slice 3
(``bus3_data[339]`` and eleven more) at x 579.88 to 579.93 um. The top's M6 strap in that channel
began at x 579.932 um, 0.19 um east of slice 2's edge, and stood 0.126 um north of the slice's own
strap, across the track of the bus pin beside it::

    violation type: Metal Spacing
        srcs: net:VDD net:bus3_data\[339\]
        bbox = (579.8830, 77.5680) - (579.9320, 77.5890) on Layer M6

    VDD M6 579932 77301 590852 77589        (top strap in the channel)
    slice VDD pin M6 ... 77175 ... 77463    (slice strap, in die units)

pdngen measures a stripe's offset from the core's origin (0.27 um above the die's) to the first
strap's centre line, while the grid script counted it from the die's origin to the strap's lower
edge. With the offset corrected, the first VSS and VDD straps stand at 6.591 and 6.975 um, as the
slices' do. Top run 20 was stopped at its global routing when the RTL fix came, and top run 21 was
built from synthesis with every fix above.

Top run 21
----------

The tree stage put four trunk buffers under the slices' clock pins and none between, and padded
no buffer at the top's root (top registers' mean 639.3 ps at SS on the tree stage's estimate)::

    Clock: 5 trunk nets on the double width and spacing rule
    Clock: trunk of 4 buffers from x 133.5 to 613.0 um at y 4.5 um, the top's root at x 98.1 um
    Clock: top registers 6392, mean 639.3 ps, target 639.3 ps with 284.3 ps inside the slices
    Clock: clock_top_root padded with 0 buffers to 639.3 ps, target 639.3 ps

Detailed routing converged in eight iterations::

    [INFO DRT-0199]   Number of violations = 13766.
    [INFO DRT-0199]   Number of violations = 2482.
    [INFO DRT-0199]   Number of violations = 1814.
    [INFO DRT-0199]   Number of violations = 63.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

=========================================  ===============  ===============  ===============
figure                                     top run 18       top run 19       top run 21
=========================================  ===============  ===============  ===============
tree stage, insertion / skew at SS (ps)    --               766.7 / 104.9    743.5 / 102.4
global routes, setup after repair (ps)     -99.5            -88.3            -102.4
global routes, hold after repair (ps)      -10.9            -12.5            -25.7
global routes, insertion / skew at SS      995.3 / 272.3    813.0 / 129.8    817.7 / 150.3
detailed routing, violations               100 (28 iter.)   12 (stopped)     0 (8 iter.)
=========================================  ===============  ===============  ===============

The tree figures come from the flow's own report (``4_top_clock.rpt``, ``5_top_clock.rpt``), with
the slices counted from their clock pins and the latency that their views give, and clock wires
estimated on M5. They are not the flat figures, which come from ``make flat`` on the sign-off runs.

ECO and sign-off of top run 21
------------------------------

The top's ECO and final stage read the slice's final views from slice run 15, while its tree and
routing had read slice run 14's tree database (the two trees differ only in their pad buffers).
The threshold-swap ECO then gave::

    ECO before: worst setup slack -109.69 ps, setup TNS -3828.23 ps, worst hold slack -12.37 ps
    ECO: 73 cells swapped to another threshold
    ECO after: worst setup slack 5.40 ps, setup TNS 0.00 ps, worst hold slack -16.03 ps

The swaps cost 3.7 ps of hold. The hold ECO with buffers (``TOP_ECO_HOLD=1``, in a copy) met hold
at every corner before routing (+5.8 ps at FF, 18 slew misses down to 4), but its routing of the
2,562 touched nets stopped in the third iteration with DRT-1231 on
``u_scoreboard.captured_data[407]`` SI, also with the access points found again; it stays off.

``signoff run signoff/sgu_top.toml -j 6 --record``::

    SIGNOFF FAIL sgu_top (not signed off): 22 passed; failed: routing, drc, lvs; open: slack,
    clocks, electrical, levels

Routing, DRC and LVS failed only on their pending rows, which found nothing to fail under them and
are removed.

==========================================  ============================  ============================
check                                       top run 18                    top run 21
==========================================  ============================  ============================
routing (router and sign-off)               101 violations, 58 shorts     0, pass
DRC                                         231 M7.W.2, 106 M5 markers    0, pass
LVS                                         1 short                       pass
setup, SS                                   +5.5 ps                       +5.4 ps
hold, FF / TT / SS                          -7.9 ps (9 endpoints at FF)   -16.1 / -7.6 / -1.7 ps (19)
port register skew, SS                      pass                          95.6 ps (255 registers)
clock-pin slew, TT                          67.7 ps (34 pins)             101.8 ps (20 pins)
pins over the slew limit, SS                13                            14
static drop, top                            --                            0.911% (at most 1.6%)
power at TT on the workload                 --                            91.1 mW
levels                                      open (slice run 12 OPEN)      open (slice run 15 FAIL)
==========================================  ============================  ============================

The clock misses are new and sit in the context table. ``u_contexts.g_context[4]``'s clock gate,
an ICGx1, stands where the placer put it beside its enable logic, about 49 um from the root buffer
of its gated tree, and drives that wire alone::

    net u_contexts.g_context[4].entry_clk: driver ...u_entry_gate.u_icg ICGx1_ASAP7_75t_R (13.1, 62.4), 1 load (40.9, 83.2)

Upsizing the gates and placing them at their registers, as the slice does with its ICGx4 hub, is
the next fix; it is not built.

Flat figures (``make flat`` on both recorded runs)
--------------------------------------------------

=========================================  =====================================  ==============================
figure                                     top run 14 with slice run 12           top run 21 with slice run 15
=========================================  =====================================  ==============================
func setup, SS                             -25.5 ps                               -39.2 ps (106 endpoints)
hold, FF (both modes)                      -85.1 ps (1,435 endpoints)             -23.5 ps (105 endpoints)
clock insertion / skew, SS                 922.2 / 289.3 ps                       687.8 / 162.0 ps
clock insertion / skew, FF                 668.9 / 260.9 ps                       453.6 / 97.0 ps
static drop, both levels added             1.418%                                 1.664% (at most 2%)
SLVT share, chip                           2.40%                                  2.39%
=========================================  =====================================  ==============================

The flat setup misses are inside slice 0 behind its read-address port (``u_banks/address[21]``):
slice 0's registers see the clock 537.6 to 602.7 ps after the port and slice 3's 610.9 to 676.0 ps,
since the taps were trimmed on the tree stage's wire estimate. Not run: the clean-checkout
``make signoff`` on this flow.

Top run 22: the clock gates at their registers (trial, to global routes)
------------------------------------------------------------------------

A copy of top run 21 was taken from its tree stage again, with every clock gate moved to the
centroid of its registers and upsized to ICGx4 before the tree was built (97 gates). The top's own
tree became about 60 ps faster (top registers' mean 579.8 ps before the taps were trimmed, against
639.3 ps), so the slices' latest tap now sets the target and the top's root takes two pad buffers.
No enable path broke::

    Clock: 97 clock gates moved to their registers as ICGx4
    Clock: top registers 6392, mean 579.8 ps, target 617.0 ps with 284.3 ps inside the slices
    Clock: clock_top_root padded with 2 buffers to 622.3 ps, target 617.0 ps

==============================================  =====================  =====================
figure (flow's own)                             top run 21             top run 22 (trial)
==============================================  =====================  =====================
tree stage, insertion / skew at SS              743.5 / 102.4 ps       732.4 / 106.6 ps
global routes, setup after repair               -102.4 ps              -79.2 ps
global routes, hold after repair                -25.7 ps               -9.8 ps
global routes, insertion / skew at SS           817.7 / 150.3 ps       774.6 / 132.2 ps
==============================================  =====================  =====================

The change is in the committed flow (``flow/top/cts_pre.tcl``); the trial was not routed, so the
recorded figures stay those of top run 21, and sign-off's port register skew and clock-pin slew
on the moved gates are not measured yet.
