Slice run 13: the clock tree rebuilt as a placed trunk over tiles
================================================================

The plan gives each level about 280 ps at SS from its clock entry to every flop and bank clock pin,
gated branches included, and holds every level's port registers within 30 ps of one target. Slice
run 12 took up to 549 ps inside the slice, and sign-off read 58.6 ps of port register skew and
89.3 ps of clock-pin slew. This trial measured where the delay goes, rebuilt the tree from slice run
12's placed database (``3_place.odb``) in a copy of its build, and took the new tree through global
routing at four threads.

Every latency below comes from ``flow/slice/clock_branches.tcl``, one corner a session, with the
functional constraints and sign-off's views. It gives the late arrival of the rising edge in ps from
the slice's ``clk`` pin, and judges port registers as sign-off does, at the midpoint of early and
late arrival against the mean of every register. On slice run 12 it gives sign-off's own figures
(mean 441.9 ps at SS, 58.6 ps on ``u_read_port/rd_rdata[234]``, 89.3 ps of slew at TT)::

    BRANCH_ODB=... BRANCH_SPEF=build/signoff/sgu_slice/parasitics/SS.spef BRANCH_CORNER=SS \
      BRANCH_LIBS=... BRANCH_SDC=... openroad -exit flow/slice/clock_branches.tcl

Where slice run 12's 430 ps went
--------------------------------

Slice run 12, routed, on sign-off's extracted parasitics:

=================================  ======  ===================  ===================  ===================
branch                             pins    SS min / max / mean  TT min / max / mean  FF min / max / mean
=================================  ======  ===================  ===================  ===================
ungated registers                  110     483 / 511 / 490      352 / 374 / 357      280 / 300 / 285
``u_station`` gate                 550     440 / 457 / 446      316 / 331 / 322      248 / 263 / 255
``u_keep`` gate                    725     416 / 525 / 478      306 / 413 / 369      246 / 354 / 311
``u_prefix`` gate                  960     451 / 548 / 503      343 / 438 / 394      284 / 381 / 336
``u_shift_low`` gate               823     425 / 549 / 488      311 / 434 / 375      247 / 373 / 314
``u_shift_high`` gate              631     391 / 463 / 445      281 / 343 / 323      222 / 278 / 256
``u_banks`` gate                   640     429 / 549 / 481      309 / 425 / 359      243 / 358 / 294
``u_read_port`` gate               512     411 / 498 / 473      300 / 375 / 349      239 / 308 / 282
bank clock pins                    5       379 / 417 / 404      298 / 323 / 316      253 / 275 / 268
port registers (midpoint)          1,141   383 / 479 / 429      280 / 351 / 314      223 / 287 / 251
every pin                          4,956   379 / 549 / 477      281 / 438 / 360      222 / 381 / 297
=================================  ======  ===================  ===================  ===================

The latest path of each branch shows four causes.

1. The tree builder grows one H-tree over each gated net's bounding box. The free area is an L (the
   west column and the strip under the banks) with two channels between banks, so the box of every
   gate but the station's spans the bank row. Its root falls inside the banks and the tree builder
   moves the clock gate there: five of the seven gates, placed at x 4 to 23 um, end in the channel at
   x 81 um, and the branch points are pushed into the same channel. The last trunk stage then drives
   leaf buffers 60 to 70 um to the west::

       u_prefix/u_clock_gate/u_icg        ICGx1   ( 81.3,  50.2)    out  214.9 ps (+ 83.8)
       clkbuf_2_3_1_u_prefix/gated_clk    BUFx8   ( 81.3,  52.1)  17 loads  118.9 um box, out 348.2 ps
       clkbuf_leaf_7_u_prefix/gated_clk   BUFx12f ( 12.0,  31.3)  20 loads, out 544.6 ps (+196.4)

2. The ungated registers sit on a register tree that the tree builder balanced against its estimate of
   the gated trees, with 15 delay buffers in a row (``delaybuf_9`` to ``delaybuf_23``, 17.3 ps each).
   They arrive last, and 78 of them are port registers, 30 ps behind the mean.
3. The clock port drives 75 um to the first buffer (65.7 ps), and the gated paths run through 8 to
   13 buffers, the ungated through 21.
4. Each bank's buffer stands below the bank and drives 85 um up to the clock pin near its top edge,
   so the banks see 177 to 187 ps of slew. One leaf of ``u_shift_high`` reaches 98 ps at SS.

The same tree read 390 to 532 ps on the tree stage's placement estimate, and 394 to 555 ps on the
global routes' parasitics before their repair.

The fix
-------

``flow/slice/cts_pre.tcl`` now places the trunk itself (``flow/slice/clock_trunk.tcl``) and leaves
the tree builder only the trees inside small tiles:

* one BUFx16f at the clock pin drives the seven clock gates and the ungated trunk;
* the gates stand together where the west column meets the strip, 20 um from the pin, resized to
  ICGx4 so that each drives its two branches without a buffer of its own;
* the free area, found from the banks' outlines, is cut into tiles no longer than 36 um (three in
  the west column, three in the strip, three in each channel). Each gate's registers get a buffer
  for each tile that holds some, at their centroid, and these buffers get one branch buffer in each
  half of the slice, placed at the end of their spread nearest the gate;
* each bank gets a buffer beside its clock pin, in the channel that the pin faces;
* the tree builder then runs on the 51 tiles' nets alone (``-clk_nets``), with clusters of 30 within
  40 um and BUFx16f, so each tile's tree is two or three buffers deep.

``flow/slice/cts_post.tcl`` takes out each tile buffer that drives only the tree builder's root
beside it, pads every tile and bank with BUFx12f ahead of its buffer until its registers' mean late
arrival at SS is within half a buffer of the latest tile's, and only then reads the constraints
again, so that the port budgets count from the padded tree. The banks no longer use
``flow/common/macro_clock.tcl``, which the top keeps.

The trunk came out of a sequence of tree-only trials on the same placement (SS, placement wires,
no timing repair):

======================================================================  =================
tree                                                                    every pin (ps)
======================================================================  =================
slice run 12's settings                                                 390 to 532
each gated net split by free area, tree builder balances                381 to 434
own entry buffer, gates near the pin, tree builder on the areas only    267 to 355
tiles, own trunk with gate drivers, before padding                      109 to 294
tiles, ICGx4, tile buffers taken out, padded (committed)                269 to 292
======================================================================  =================

Results
-------

The committed tree through the tree stage (``4_1_cts``, 5 min 38 s) and global routing (``5_1_grt``,
16 min), at four threads::

    Clock trunk: 56 taps, trees under 51 tiles
    Clock trunk: 50 tile buffers taken out ahead of their roots
    Clock trunk: target 278.6, the latest tile's mean arrival
    Clock trunk: 178 buffers added ahead of 56 tiles
    [INFO RSZ-0032] Inserted 3170 hold buffers.
    worst slack max 9.15
    worst slack min 1.17
    Global route before repair: worst setup slack 1.31 ps, setup TNS 0.00 ps, worst hold slack -1.40 ps, hold TNS -2.17 ps
    Global route repair: 111 cells added
    Global route after repair: worst setup slack -1.79 ps, setup TNS -10.64 ps, worst hold slack -4.07 ps, hold TNS -4.07 ps

=============================================  ===========================  ===========================
figure                                         slice run 12                 this trial
=============================================  ===========================  ===========================
every pin, tree stage, SS                      390 / 532 / 442              269 / 292 / 279
every pin, global routes, SS                   394 / 555 / 480              277 / 305 / 290
every pin, TT                                  281 / 438 / 360 (routed)     205 / 234 / 217 (routes)
every pin, FF                                  222 / 381 / 297 (routed)     164 / 198 / 177 (routes)
port registers from the mean, SS / TT / FF     58.6 / 54.8 / 53.3 (routed)  12.2 / 14.1 / 15.5 (routes)
port registers' spread, global routes, SS      115.1                        24.1
clock-pin slew, registers, TT                  89.3 (routed, 2 over 60)     32.6 (routes, none over)
bank clock-pin slew, SS                        187 (routed)                 23 (routes)
setup / hold WNS, tree stage                   -7.86 / +0.32                +9.15 / +1.17
hold before repair, tree stage (WNS, TNS)      -143.1, -103.6 ns            -55.2, -41.9 ns
RSZ-0032 count, tree stage                     1,330                        3,170
hold buffer instances after the tree stage     2,992                        1,982
clock tree cells                               397                          915
cells after the tree stage                     39,365                       38,498
global routes before repair, setup / hold      -49.97 / -80.13              +1.31 / -1.40
global routes after repair, setup / hold       -26.61 / -14.00              -1.79 / -4.07
cells added by the repair on the routes        1,686                        111
gcell edges over, first / second route         363 / 491                    276 / 208
=============================================  ===========================  ===========================

Triples are min / max / mean of the late arrival in ps. Slice run 12's global routes were read at SS
only; its TT and FF figures are those of the routed database in the first table. The global-route
figures of this trial come from the estimate that the stage writes before its repair
(``5_1_grt_estimate_*.spef``) on ``4_cts.odb``.

The resizer's count of inserted hold buffers rose from 1,330 to 3,170, but the database holds a third
fewer hold buffer instances (1,982 against 2,992) and the repair added 2.8% of area against 4.1%: the
hold misses before repair are shallower, and fewer of them share one buffer. The 178 padding buffers and the
tiles' trees add 518 clock cells.

What is left
------------

The latest pins are 292 ps at SS on the placement estimate and 305 ps on the global routes, 4 to 9%
above the plan's 280 ps. The padding target is the latest tile, which is the farthest from the pin
(the bank gate's tiles in the second channel, about 165 um of trunk), so the next step is shorter
trunk stages to the channels, not more padding. Setup after the repair on the global routes reads
-1.79 ps against +1.31 ps before it, on a different estimate of the wires.

Detailed routing of this database (``5_2_route``, four threads) ended its first iteration at 16,828
violations, against 18,512 on slice run 12, and was stopped in its second iteration::

    [INFO DRT-0199]   Number of violations = 16828.

Not run here: detailed routing to completion, extraction and sign-off of the rebuilt slice, the flat
timing and skew across both levels, and new views for the top, so the slice abstract's clock latency
has not changed. ``mk/flow_slice.mk`` now fingerprints ``flow/slice/clock_trunk.tcl`` for the tree stage.
