Slice runs 25a and 25b: chain ends at their ports, and the ECO's slew stage again
====================================================================================

Neither run is kept: the slice stays at slice run 24 (``runs/slice-14-grt-slew-margin.rst``), whose
recorded sign-off is OPEN on electrical (31 slew pins at SS). Both aimed at what slice run 24 left:
the chain end ``scan_out[3]``, whose clock-to-output arc the top's functional timing of its scan
outputs did not absorb, and the 31 slew pins. Threads: 8 for every stage.

Slice run 25a: each chain's last flop beside its port
-----------------------------------------------------

The stitcher (``flow/common/scan_stitch.tcl``) gives each chain an equal share of the flops in
strips from west to east, while the eight scan ports stand together at the north edge above the
pipeline column. Chain 3's strip is the easternmost, and its last flop ``u_keep/out_data[21]``
stood 212 um (Manhattan) from ``scan_out[3]``; the global-route slew repair then put two repeaters
on that net. The trial reserved for each chain the flop nearest its scan_out port as the chain's
last flop, so that the long hop became a flop-to-flop shift path::

    Scan: chain 0 ends on u_station/bout_data[506], 7.2 um from scan_out[0]
    Scan: chain 1 ends on u_read_port/gap_out, 1.7 um from scan_out[1]
    Scan: chain 2 ends on u_read_port/entry_addr[17], 0.6 um from scan_out[2]
    Scan: chain 3 ends on u_read_port/entry_addr[13], 1.6 um from scan_out[3]

Placement ran again from there, and the global-route stage ended far from slice run 24::

    figure                              slice run 24   25a
    setup at SS before repair           +7.5 ps        -32.9 ps
    setup at SS after repair            +5.7 ps        -56.4 ps (TNS -500.4 ps)
    hold after repair                   +1.0 ps        +5.6 ps
    overflow (gcell edges, total)       549            588

The worst path runs from ``u_shift_high/out_info[33]`` through ``u_writer`` to bank 1's write data
(``u_banks/data[320]``): a repeater that the slew repair put after the INVx11 ``u_writer/_2459_``
and the BUFx5 ``u_writer/place3383`` driving 52 loads (167.7 ps), with the launch clock at 337.6 ps
against 273.3 ps at the capture. Slice run 24 lost about 29 ps from the global routes to the
routed database, so the run was stopped during detailed routing and the stitcher change was taken
back; the committed stitcher is slice run 24's.

Slice run 25b: the ECO's slew stage on slice run 24's database
--------------------------------------------------------------

Slice run 24c (``runs/slice-14-grt-slew-margin.rst``) had stopped in the ECO's slew stage with
EST-0104 ("inconsistent parasitics state"). The cause, found on a copy of 24c's swapped database: in
the hold ECO's repair session, the resizer takes netlist changes into its parasitics state only
once one of its repairs has run; the first timing query after a change made ahead of that stops.
With a repair_design run first (the SDC's slew limit lifted, so that it repairs only the cells' own
Liberty limits: three nets, one buffer), the slew stage ran to its end. The ECO (``flow/common/eco_hold.tcl``)
now runs that repair_design where the slew stage is on and ECO_REPAIR_DESIGN is 0.

25b then reran slice run 24's hold ECO from its swapped database with the slew stage on, and two
additions to it (``flow/common/eco_slew.tcl``):

- a net whose driver is already the largest of its family, or that an earlier pass sized and is
  still over, has its far loads split off: groups of loads within 20 um of each other, and every
  group whose nearest load is over 30 um from the driver gets a BUFx12f halfway to its centroid;
- a second pass after the hold repair (``ECO_SLEW_AFTER_HOLD``), for the wires that hold buffers
  moved beside their loads leave to their drivers.

::

    ECO hold: 1 cells added by repair_design to the cells' own limits (ECO_REPAIR_DESIGN=0)
    ECO slew: 31 nets over the target; 23 drivers sized up, 8 buffers added, 0 nets left
    ECO slew_after_hold: 13 pins over 288.0 ps (the limit 320 ps less 10%)
    ECO slew: BUFx12f_ASAP7_75t_R at (115.46, 24.98) on scan_out[3] for 1 loads from 91.5 um
    ECO slew: BUFx12f_ASAP7_75t_R at (65.02, 59.35) on u_writer/net7902 for 9 loads from 42.0 um
    ECO slew: BUFx12f_ASAP7_75t_R at (65.32, 35.64) on u_writer/net7902 for 2 loads from 96.4 um
    ECO hold repaired: slow setup worst +5.21 ps; fast hold worst +10.00 ps; 0 slew misses (estimate)
    ECO hold route:    4,397 nets to route; routed at its first attempt
    ECO hold after:    slow    setup worst -119.88 ps, 5 endpoints below 0, TNS -171.56 ps
    ECO hold after:    typical setup worst   -8.79 ps; fast hold worst +9.01 ps
    ECO hold after:    14 slew and 0 capacitance misses

Once routed among the kept wires, the new cells' nets came out long again, as on slice run 21: the
split buffer on ``scan_out[3]`` took a 55.8 fF input wire and 274.3 ps, and ``u_banks/data[437]/D``
read 744.7 ps of slew, ``u_banks/hold7310/A`` 701.0 ps and ``bout_data[130]`` 674.1 ps. The run was
stopped before its final stage. The slew stage stays off at the slice (``SLICE_ECO_SLEW=0``), and so
does the second pass; the split stays in the stage but is off at the top (``ECO_SLEW_SPLIT_LENGTH=0``,
see ``runs/top-15-clock-pad-trim.rst``).

Two faults of the flow found on the way
---------------------------------------

- A hold ECO whose routing failed (here, the router was killed for memory) still ran its report and
  left the stage done, so the final stage would have read the swapped database without its hold
  buffers. The routing and the report are now chained with ``&&`` in both levels' makefiles.
- ``flow/common/eco_slew.tcl`` is an input of the slice's global-route stage, whose slew repair
  reads its procedures; editing it makes that stage, and every later one, run again. The procedures
  that the global-route stage calls are unchanged by this run's edits.
