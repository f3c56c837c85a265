Bus plan
========

Three buses cross the boundary between the top and its four slices. The return
bus carries each released line east from the reorder store through the release
register and one station in every slice, the request bus takes the address
generators' line requests west through the arbiter to ``mreq_*``, and each
read port joins a slice to its own ``rd<s>_*`` ports on the north edge above
it. A one-bit gap request runs west along the return bus, from slice 3 to the
release.

Every figure below comes from generated tables, each of which names the run
and the files that it was made from.

.. include:: bus_plan_tables.rst
   :start-after: .. begin sources
   :end-before: .. end sources

Return bus
----------

The bus holds 512 data bits and 39 sideband bits. A line is read from the
reorder store at edge 0 and loaded into the release register at edge 1, and
slice s registers it in its station at edge 2+s. Each stage has one cycle of
943 ps from one station to the next. Between two stations the data bits pass no
logic, and the sideband only the hop count's decrement and the split of the
valid bit. The stations are listed by instance name.

.. include:: bus_plan_tables.rst
   :start-after: .. begin stations-return
   :end-before: .. end stations-return

Inside a slice the bus is a feedthrough. Each ``bin_*`` pin on the west edge
feeds its station register, and the same register drives its ``bout_*`` twin
on the east edge. The twins stand at the same height, so a channel crossing is
a straight wire on the pins' layer, and every instance has the same pin
heights, which the table checks against the slice's own database. The gap
request uses the track above the bus, ``gap_out`` west and ``gap_in`` east.

.. include:: bus_plan_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Over the macro row only M6 is free for horizontal wires, so the feedthrough
is split between M6 over the banks and M4 in the strip below them. The next
table gives the layers that the slice's router used for the wires between the
pins and the station, once the database is routed.

.. include:: bus_plan_tables.rst
   :start-after: .. begin feedthrough
   :end-before: .. end feedthrough

Each stage is traced bit by bit from one station register to the next through
the buffers and inverters on its way, in both databases. A trace stops at the
first other cell, so where a stage has logic (the valid split, the hop count or
the read queue) its wire ends there. The repeaters per bit count those cells,
the longest driven wire is the longest net that one cell drives (the repeater
spacing, or the whole driven length where a stage has no repeater), and the
wire per bit is the whole way from one station to the next.
The wire in the top is the top's own part of that way, which between two
slices is the channel crossing from one slice pin to the other. The crossing
delay is the time that the stage's worst setup path takes from the last pin of
the driving level to the first pin of the receiving one, so it includes the
slices' stubs to their pins.

.. include:: bus_plan_tables.rst
   :start-after: .. begin wires-return
   :end-before: .. end wires-return

Slack is that of the flat timing across both levels, on each level's extracted
parasitics, from the same sessions as the flat timing report. Setup is taken at
SS and hold at FF, in both modes. The last stage ends at slice 3's east edge,
where nothing loads the bus, so it has no check.

.. include:: bus_plan_tables.rst
   :start-after: .. begin slack-return
   :end-before: .. end slack-return

Return path
~~~~~~~~~~~

The requirement allows 12 cycles from the reorder read to the bank write in the
farthest slice, and the design uses 11 (slice s writes at edge s+8). The
return path simulation (``make return-path``) runs the workload and counts, for
every data line, the cycles from its release read to the index bank write that
records it in its slice.

.. include:: bus_plan_tables.rst
   :start-after: .. begin cycles
   :end-before: .. end cycles

Request bus
-----------

Each address generator holds its current line request in registers, and the
arbiter grants one of them or the index fetcher each cycle into the request
register, which drives ``mreq_*`` on the west edge through the output buffers.
A spare entry behind it takes a grant while ``mreq_ready`` is low. The
generators' stage runs through the arbiter's grant logic, so its wire is given
as the distance between the stations' centres.

.. include:: bus_plan_tables.rst
   :start-after: .. begin stations-request
   :end-before: .. end stations-request

.. include:: bus_plan_tables.rst
   :start-after: .. begin wires-request
   :end-before: .. end wires-request

.. include:: bus_plan_tables.rst
   :start-after: .. begin slack-request
   :end-before: .. end slack-request

Gap request chain
~~~~~~~~~~~~~~~~~

Each slice registers ``gap_out`` as ``gap_in`` OR its own request, so the gap
request moves one slice west a cycle, and the release registers slice 0's
``gap_out`` before it leaves a cycle empty.

.. include:: bus_plan_tables.rst
   :start-after: .. begin stations-gap
   :end-before: .. end stations-gap

.. include:: bus_plan_tables.rst
   :start-after: .. begin wires-gap
   :end-before: .. end wires-gap

.. include:: bus_plan_tables.rst
   :start-after: .. begin slack-gap
   :end-before: .. end slack-gap

Read ports
----------

The ``rd<s>_*`` ports stand on the north edge straight above the slice pins
that they feed, so each read port reaches its slice through one port buffer and
a short wire down through the strip north of the slices. Inside the slice,
``rd_valid`` and ``rd_addr`` go to the read queue and, through the bypass, to
the banks' address registers, and ``rd_rdata``, ``rd_ready`` and ``rd_rvalid``
come from registers.

.. include:: bus_plan_tables.rst
   :start-after: .. begin stations-read
   :end-before: .. end stations-read

.. include:: bus_plan_tables.rst
   :start-after: .. begin top-pins
   :end-before: .. end top-pins

.. include:: bus_plan_tables.rst
   :start-after: .. begin wires-read
   :end-before: .. end wires-read

.. include:: bus_plan_tables.rst
   :start-after: .. begin slack-read
   :end-before: .. end slack-read

Slice port budgets
------------------

The specification derives the slice's port budgets, and
``flow/sdc/sgu_slice_func.sdc`` holds them. The slice is signed off alone
against them, and the flat timing then closes each path across the boundary.
The table gives each budget, the state of sign-off's budget items for the
slice, the slice's own worst slack on the group's ports in that run, and the
flat slack of the paths through the group's pins in all four instances. A
cell reads "not timed" where the constraints leave no such path: in the
functional mode setup from the scan inputs is dropped, and ``rst_n`` has no
hold check into the slices.

.. include:: bus_plan_tables.rst
   :start-after: .. begin budgets
   :end-before: .. end budgets

Three budgets moved during closure, all in one change of the SDC (b253117)
that the specification followed (fafa8ce). The read port's input budget went
from 330 to 370 ps and its output budget from 375 to 415 ps, because the top's
own budgets of 330 and 375 ps apply at its north-edge ports, and the top keeps
40 ps for its port buffer and the short wire down to the slice pin. The reset
budget went from 200 to 350 ps, because ``rst_n`` crosses the top's reset
corridor from the west edge with repeaters, about 650 um to slice 3, which takes
the top about 350 ps, and the slice keeps 150 ps inside for the gates on
``rd_ready`` and ``rd_rvalid``.

Before the slice was hardened, the specification's first budgets rested on a
table of delay estimates. When it was brought to the design as built (71f4c25),
it took over the budgets that the slice SDC had been written with, which split
the 915 ps of a bus path between neighbours as 480 ps in the driving slice,
20 ps in the channel and 415 ps in the receiving slice. The scan ports were
then timed in the functional mode at half the period as well. The table below
lists every change in the history of both files.

.. include:: bus_plan_tables.rst
   :start-after: .. begin budget-history
   :end-before: .. end budget-history

Regenerating the tables
-----------------------

``make bus-plan BUS_PLAN_RUN='top run N with slice run M'`` brings the flat
timing sessions and the return path simulation up to date and then writes
``doc/bus_plan_tables.rst``. It reads the routed databases of both levels'
sign-off runs (``build/signoff/<name>/layout/final.odb``) through
``scripts/bus_plan.tcl``, the flat sessions under ``build/flat/timing``, whose
per-stage slacks ``scripts/bus_stages.tcl`` writes from the stage list in
``scripts/bus_stages.tsv``, the slice's sign-off report and timing facts, and
the history of the SDC and of the specification. The script stops on a missing
database, station, stage, report section or simulation figure, and it fails
after writing the tables when pin heights differ between the instances or the
return path exceeds 12 cycles. With ``BUS_PLAN_SLICE_REPORT=none`` it writes the
tables without the sign-off columns and then fails, so that setting serves
development only. ``make bus-plan-fault`` runs the script on the hand-made
inputs in ``tests/cases/bus_plan``, where it must pass on the good set and fail
on each bad one.
