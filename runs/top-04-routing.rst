Top run 10: the first full top on the slice's run-10 views
=========================================================

Run 10 is the committed top flow from synthesis on (``make top-grt``, ``make top-route``), built in
``build/top`` on the views of slice run 10's tree database (``4_cts.odb``), which stays as it is
while the slice is routed. The top's ECO, final report and sign-off read the views of the slice's
final database instead (``abstract-final``, one corner a session, from an SDC without
``set_driving_cell``).

Trials on top run 9's database
------------------------------

Two trials ran in build folders of their own from top run 9's tree database, to judge a change at
global route before the full run:

* Global routing at a tenth derate with ``-allow_congestion`` (the slice's treatment) ended in 74 s
  with 54 gcell edges over, 50 of them on M6 over the register files and one spot at the east
  edge, where the platform's quarter had not converged in 45 minutes (top run 9). Adopted. Its
  estimate read setup -107.7 ps and hold -67.0 ps: the top's register arrivals spread from 654 to
  822 ps at SS on the routed estimate against 614 to 717 ps on the tree stage's, since the stock
  tree's delay buffers drive leaf buffers 30 to 70 um away (``delaybuf_8_clk``: 13 loads, 68 fF).
* The tree with clusters of 20 within 30 um (the slice's setting) in place of 30 within 80 um
  left hold before repair at WNS -117.9 ps and TNS -117 ns on 4,712 endpoints, and -17.6 ps after
  it (RSZ-0064). Not adopted.

The trials also showed that the read-data ports were centred on the die edge, half outside it
(GRT-0036); ``flow/top/pins.tcl`` now keeps them inside.

Placement and tree
------------------

Placed with scan, at SS: WNS -10.99 ps, TNS -31.54 ps, on ``rst_n`` through slice 3 to
``rd3_rvalid``. The tree stage::

    Clock: trunk of 8 buffers from x 125.8 to 668.2 um at y 4.5 um, the top's root at x 90.3 um
    Clock: top registers 6392, mean 601.0 ps, target 663.4 ps with 313.3 ps inside the slices
    Clock: clock_tap_u_slice3 padded with 11 buffers to 359.3 ps, target 350.1 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -4.66
    worst slack min 2.11

Global routing
--------------

Global routing at a tenth derate took 11 min and left 49 gcell edges over (44 on M6). On its
estimate, at SS and FF::

    worst slack max -142.45
    worst slack min -46.06

The worst setup path runs inside the scoreboard (``release_pointer[3]`` to ``release_pointer[4]``);
hold fails from the scoreboard's slots to ``u_release.bus_data``. Insertion reaches 843.0 ps and
the skew over both levels 204.7 ps at SS on this estimate (the top's registers 673.6 to 788.9 ps,
the slices' registers 584.2 to 779.1 ps), against 600 and 100 ps.

Detailed routing
----------------

Detailed routing at eight threads ended its first iteration at 20,894 violations after 62 minutes
and its second at 7,948 (run at a lower priority beside sign-off and CI). It had not completed when
this record was written, so the top has no final database, GDS or sign-off run yet.
