Slice run 9: the banks below the north edge
===========================================

Run 8's detailed routing stopped at 79 violations, nearly all within 4 um of the north edge above the
banks, where the 512 read-data pins stand on M5 over the banks' tops (``runs/slice-03-clock-tree.rst``).
Run 9 moves the bank row 0.9 um below the north edge of the core (``north_clearance`` in
``flow/slice/macros.tcl``; the banks' top edge is then 0.94 um below it), so that the wires can reach
their pins on every layer, and repeats the flow from the floorplan to global routing with every other
setting as in run 8. It ran in a build folder of its own, from a script that called the flow
directly. That script's list of barred cells for the stages from the tree on lost one entry, so
run 9 could also use XOR2xp5, which the committed flow bars; the comparison below carries that
difference.

=====================================  ================  ================
figure                                 run 8             run 9
=====================================  ================  ================
placed WNS, SS                         +7.85 ps          +1.40 ps
tree: setup WNS, SS                    +1.99 ps          +5.36 ps
tree: hold WNS, FF                     +7.16 ps          +0.80 ps
hold buffers                           2,025             3,989
global route overflow, all layers      755               386
global route overflow, M6              574               296
overflow markers within 4 um of north  113               15
=====================================  ================  ================

Global routing clears the north edge, and the overflow that remains lies where the bus and the write
data cross above the banks. Run 9's hold repair needed about twice the buffers of run 8, and its
worst hold slack is 0.8 ps, within the flow's 8 ps margin but above zero. Detailed routing of run 9
was started but not completed in this pass: its first iteration ended at 17,852 violations (run 8:
17,031), which says nothing yet about the north edge. The change is adopted for the next full run on
the evidence from global routing.
