Slice run 1: synthesis with every Vt
====================================

The first synthesis of the slice used the three Vt libraries together (``ASAP7_USE_VT = LVT RVT
SLVT``), as the flow's notes suggest for ASAP7 blocks of this size. ABC maps for delay and chose the
fastest cell wherever it could, so the SLVT share came out far above the specification's limit.

==========  ===========  =====  =====  ======
run         cells        LVT    RVT    SLVT
==========  ===========  =====  =====  ======
1           31,936       23.7%  30.0%  46.3%
==========  ===========  =====  =====  ======

The specification allows SLVT on at most 35% of the cells. Synthesis now excludes the SLVT cells
(``*_ASAP7_75t_SL`` in the synthesis don't-use list), and timing repair may bring them back by
slack. In run 4 repair added none: the placed slice is 62.8% LVT and 37.2% RVT.

The run stopped after synthesis; nothing else was measured.
