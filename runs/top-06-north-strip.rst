Top run 12: a taller strip north of the slices, and a kept reset corridor
=========================================================================

Run 12 is the committed top flow from synthesis on (``make top-route``), on the views of slice run
12's tree database (``4_cts.odb``), with two changes made from what top run 11 showed:

* The strip north of the slices, where each slice's 512 read-data bits and its other read-port
  outputs leave through the top's port buffers, is 26 rows (7.02 um) high instead of six
  (``TOP_NORTH_ROWS`` in ``flow/top/config.mk``). Counted on the placed database, it has 24 rows for
  cells (110.16 to 116.37 um) where run 11's had four, since the slices' north edge (109.952 um) is
  off the row grid and the core ends one row short of the die edge. The review findings on the
  change are DR-32 to DR-36 in the design review table.
* The reset corridor's repeaters are marked don't-touch once the chain is built and connected
  (``flow/top/global_place.tcl``), all but the westmost on the port's own net.

The machine was new, so every stage ran from an empty ``build/``, beside the slice's run 12.

Floorplan and placement
-----------------------

The die follows from the taller strip; the top region, whose width is its cells' and macros' area
over the die height, narrows::

    Outline: standard cells 3750 um2, macros 2154 um2, top region 88.074 um, die 727.596 x 116.972 um
    u_slice0 at (99.792 5.952), channel to its west 11.718 um
    u_slice1 at (259.632 5.952), channel to its west 11.664 um

Placed with scan, on the flow's own report at SS: WNS -10.92 ps, TNS -63.86 ps. The placed strip
holds about 530 cells above each slice, nearly all port buffers, the same count above each of the
four (counted in 40 um bins on ``3_place.odb``).

The first attempt at the corridor mark stopped the placement twice, and both stops are kept in the
script's comments: a buffer cannot be put in front of a marked one (RSZ-3017, so the mark goes on
after the chain is built), and ``global_connect`` skips a marked instance (the placement check then
found seven repeaters without supplies, so the mark goes on after the last ``global_connect``).

Tree and global routing
-----------------------

The tree stage took 16 min 14 s::

    Clock: top registers 6392, mean 627.7 ps, target 780.3 ps with 430.5 ps inside the slices
    Clock: clock_top_root padded with 7 buffers to 772.7 ps, target 780.3 ps
    Clock: clock_tap_u_slice3 padded with 11 buffers to 359.1 ps, target 349.8 ps
    [INFO RSZ-0032] Inserted 28 hold buffers.
    worst slack max -30.65
    worst slack min -12.44

Global routing with its repair took 16 min 33 s::

    Global route before repair: worst setup slack -82.45 ps, setup TNS -6241.79 ps,
      worst hold slack -12.12 ps, hold TNS -143.74 ps
    Global route repair: 339 cells added
    Global route after repair: worst setup slack -90.35 ps, setup TNS -4624.70 ps,
      worst hold slack -2.62 ps, hold TNS -8.37 ps

The first global route ended with no gcell edge over, the second, after the repair, with 42
(top run 11: 59 and 455). On this estimate the insertion delay over both levels is 996.7 ps and the
skew 272.8 ps at SS (768.1 and 305.7 ps at FF), against 600 and 100 ps.

The worst setup path runs from ``desc_valid`` (380 ps input budget) to the enable of the clock gate
``u_contexts.g_context[2].u_entry_gate.u_icg`` (-90.35 ps): the gate's clock arrives 244 ps before
the top registers' mean, and the path carries a hold buffer (``hold9320``, HB4xp67, 129 ps) that an
earlier stage put on it. Next comes ``rst_n`` to ``rd3_rvalid`` and ``rd3_ready`` (-75.4 ps)::

     2   15.38   18.18   21.09   26.23 v input1302/Y (BUFx12f_ASAP7_75t_SL)
     1   12.59   16.52   32.24   58.47 v reset_corridor_03478/Y (BUFx12f_ASAP7_75t_SL)
     ...
     1    1.37   13.52   57.16  452.74 v reset_corridor_73471/Y (BUFx12f_ASAP7_75t_SL)
     1    2.42   16.47  142.08  594.82 v u_slice3/rd_rvalid (sgu_slice)
                                -75.40   slack (VIOLATED)

The corridor's eight repeaters now all stand (on the first attempt of this run, without the mark,
the repairs had removed four, and the path missed by 98.7 ps), but each 80 um stage takes about 61
ps, so slice 3's ``rst_n`` pin is reached at 453 ps against the 350 ps that the slice's budget
assumes. Wider or higher wires on the corridor's nets, or a later budget in the slice, are the
candidates; neither is made in this run.

An earlier attempt of this run without the corridor mark gave the same tree-stage figures and, on
the global routes, 0 and 42 edges over, setup -98.7 ps and hold -16.6 ps; it was stopped at the
start of detailed routing once the removed repeaters were found.

Detailed routing
----------------

Detailed routing at eight threads (``make top-route``) started from these global routes. Its first
iteration ended with 20,203 violations after 52 min (top run 11: 22,658 after 33 min, 7,683 after
its third iteration), so the taller strip did not by itself bring detailed routing within reach.
The second iteration stood at 16,507 after its first fifth (30 min), beside a continuous
integration run, and was stopped there. A second copy of the same stage, from a copy of the global
routes with ``DETAILED_ROUTE_END_ITERATION=1`` on the command line so that it would write a routed
database with its violations for the later stages and sign-off, repeated the first iteration to the
digit (57 min)::

    [INFO DRT-0199]   Number of violations = 20203.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    290      0    279      0     81      0     32      0
    EOL                  0    719      0    299      0    556      0     95      0      9      0     10
    Metal Spacing        8    496      0   1210      0   1063      0    826      0    131      0     30
    Recheck             11   1879      0   1425      0    362      0     60      0     10      0      0
    Short                0   1632    100   1030     22    616     22    221     11    122      0     41
    eolKeepOut           0   3675      0   1044      0    958      0    738      0     60      0     30
    Total wire length = 307360 um.
    Total wire length on LAYER M7 = 7696 um.

Its progress lines show where the time goes: of the 57 min, 12.5 min went to the tenth from 50% to
60% and 16 min to the tenth from 70% to 80%, while most tenths took one or two. The violations are
spread over M2 to M5, mostly end-of-line keep-outs, shorts and spacing, which suggests a router
crowded in a few regions rather than one layer short of tracks; where those regions lie is not yet
known. M7, the only layer that crosses the slices (their
abstract blocks M1 to M6), carries 7,696 um of the 307,360 um. Its second iteration had not ended when
the session's runs stopped (16,507 violations after its first fifth, 26 min), so the top still has
no routed database. The next step is the router's violation report (written from the fifth
iteration, or by a stage stopped after its first), binned by place, before any further change.
