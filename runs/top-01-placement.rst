Top run 1: first placement with the slices as hardened macros
=============================================================

The top was synthesized with the slice as a black box timed by views written from the slice's placed
database (run 4 of the slice, before its clock tree), floorplanned on a die derived from the slice
outline and the 12 um channel limit, and placed at SS with placement parasitics and ideal clocks.
Every figure rests on those early slice views and is an estimate.

==============  ==============================================================
item            result
==============  ==============================================================
die             723.65 x 111.57 um; top region 83.97 um wide
channels        11.93 um (top region to slice 0), 11.66 um between slices
cells           21,593 at synthesis; 29,811 placed (4,530 taps, about 2,900 port buffers)
placed timing   WNS -518.2 ps, TNS -4,837 ps
IR drop         VDD 1.19%, VSS 0.90% of the supply (top's share 1.6%)
==============  ==============================================================

The tool's own lines::

    detailed place report_wns
    wns max -518.23
    Percentage drop  : 1.19 %     (VDD)
    Percentage drop  : 0.90 %     (VSS)

Almost all of the negative slack is on the raw reset. ``rst_n`` gates each slice's read-port ready
and valid outputs, so that no handshake completes on the first edge of a reset. The reset reaches
slice 3 over about 650 um on one unbuffered 108 fF net and then crosses the slice's own
rst_n-to-rd_ready arc, against 540 ps (943 ps less the 375 ps output budget, less uncertainty):
-518 ps at slice 3, -463 at slice 2, -300 at slice 1. The same net misses the 943 ps bound to the
slices' reset synchronizers by up to 279 ps. The read address ``rd*_addr[8]`` misses by 47 ps,
because the slice's SDC gave the full 330 ps budget to its own pin and left nothing for the top's port
buffer. Register-to-register paths in the top are within -36 ps (error tag into the ERROR register,
the outstanding count, slot sideband).

The fix that followed: buffer the reset along the corridor, give the slice's reset input and read-port
budgets the share the top needs, and repair timing after placement (top run 2).

The IR figure uses each slice at 62 mW, 3 mW per register file, cells at activity 0.2 and bumps 50 um
apart for each rail under 16 um pads; it is a first check of the grid, not a sign-off figure.
