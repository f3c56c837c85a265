Model checking
==============

The reorder scoreboard is checked by two Murphi models in ``model/``. You run
them with ``make model``, which translates each model with rumur, compiles it
and checks it on 4 threads in ``build/model/``. The target runs outside CI and
needs the ``rumur`` package. It fails when a model reports an error, when a run
takes more than 300 s, or when a planted fault is not found.

Every model checks these properties:

- Ownership: a tag is owned by at most one outstanding request, and the cache
  never holds two lines with one tag.
- Data: a release reads the line of the request that owns the slot.
- Order: lines are released in request order.
- Deadlock: from every reachable state the scoreboard can drain and can fill
  (rumur liveness), and no state is stuck.

A line is represented by the identity of its request. When a slot is released,
and at a main reset, the models undefine its row, because the old word belongs
to no later request. A release that reads a row not written since its grant
therefore fails the data check, whatever the old word was.

Message model
-------------

``model/scoreboard_messages.m`` treats each message as one atomic step. A
request is granted when a slot is free and the two-entry request queue has
room, and its slot and tag (the allocation pointer) are taken at the grant. The
slot is then GRANTED, and it becomes ISSUED when the cache takes the request
from the head of the queue. The cache takes the head at any time, holds one line
per tag and returns lines in any order. A stray return can carry a tag of DEPTH
or more, the tag of a free slot, the tag of a slot whose request is still in
the queue, or the tag of a slot whose line has already come back.

The unit accepts a return only for an ISSUED slot. It drops a return for a
FREE or GRANTED slot, or with a tag of DEPTH or more, as UNKNOWN_TAG, and one for
a RETURNED slot as DUPLICATE_TAG. Each return is checked against the outcome
that the protocol expects, and any other outcome is an error.

A main reset clears the slot table, the pointers and the request queue, and
opens the drop window. Lines that the cache holds from before the reset stay in
flight. In the window every return is dropped without an error flag and no
request is granted. The window closes at any step, and the model assumes that
no line from before the reset is still in flight when it closes, which is the
integration requirement that the L1 returns every line within the window.

Pipeline model
--------------

``model/scoreboard_pipeline.m`` has one rule, a clock edge, whose parameters
are the inputs of that cycle: the request (none, data line or index line), the
return (none, a line held by the cache, or a stray tag) and ``gap_in``. All
registers and tables are updated together from their values before the edge.
The model holds the slot state table with the kind of each slot, the reorder
store rows, the allocation and release pointers, the return register, the read
of an index line on its way to staging, the index staging register, the
fetcher's spacing counter and the registered gap.

The reorder store is modelled as the 1R1W macro behaves: a read sampled on the
edge that writes the same row returns the old word. The only stalls are those
of the design: a grant waits for a free slot, the fetcher is granted at most
once in 8 cycles, the release waits for a releasable head, an index line waits
at the head for the staging register, and a registered gap empties one release
cycle. There are no bypasses. The model sends a granted request to the cache at
once, so a line can return at any later edge.

The timing of one line is the slot turnaround of the specification (grant at
g, return captured at R, tag check and write at R+1, release read at R+2,
regrant at R+3). An index line read at edge E is loaded into the staging
register at E+1 and written at edges E+2 to E+9, and the next index line can be
read at E+8 at the earliest.

Sizes
-----

Both models use 4 slots, the smallest size at which a tag is reused while
younger lines are still out, the oldest line can return last behind three
returned ones, and an index line can sit between data lines. The message model
has a two-entry request queue, one stray tag (4) that stands for every tag of
DEPTH or more, and at most two main resets. The pipeline model has 8 staging
words and a fetcher spacing of 8 cycles, as in the design.

Results
-------

The figures are from one ``make model`` run on 4 threads, 2 minutes 19 seconds
in all. The time is the checker's own. Runs that stop at an error report the
states seen up to that point, which varies between runs because the search is
parallel. The two runs without a fault model the design as specified, in which
a return is taken only once its request has been sent.

.. list-table::
   :header-rows: 1
   :widths: 30 27 10 7 26

   * - Run
     - Switches set
     - States
     - Time
     - Result
   * - messages
     - STRAY_BEFORE_ISSUE, ACCEPT_AFTER_ISSUE
     - 668
     - 0 s
     - pass
   * - pipeline
     - none
     - 720,192
     - 94 s
     - pass
   * - messages-stray-before-issue
     - STRAY_BEFORE_ISSUE
     - 5
     - 0 s
     - fails (MC-1)
   * - pipeline-stray-at-grant
     - STRAY_AT_GRANT
     - 86
     - 0 s
     - fails (MC-2)
   * - messages-late-return
     - LATE_RETURN_AFTER_RESET
     - 29
     - 0 s
     - fails (MC-3)
   * - messages-allocate-at-handshake
     - ALLOCATE_AT_HANDSHAKE
     - 3
     - 0 s
     - fails (MC-4)
   * - messages-write-at-head
     - WRITE_AT_HEAD
     - 57
     - 0 s
     - fails (MC-5)
   * - messages-release-any
     - RELEASE_ANY_RETURNED
     - 38
     - 0 s
     - fails (MC-6)
   * - messages-handshake-needs-full-queue
     - HANDSHAKE_NEEDS_FULL_QUEUE
     - 297
     - 0 s
     - fails (MC-7)
   * - pipeline-release-at-capture
     - RELEASE_AT_CAPTURE
     - 98
     - 0 s
     - fails (MC-8)
   * - pipeline-early-index-release
     - EARLY_INDEX_RELEASE
     - 37,856
     - 0 s
     - fails (MC-9)
   * - pipeline-release-past-held-index
     - RELEASE_PAST_HELD_INDEX
     - 122,004
     - 2 s
     - fails (MC-10)

The passing pipeline run also reaches every one of its cover points: the oldest
line returning last with the scoreboard full, the oldest line written while the
next is captured, an index line held at the head, an index line held with a
returned data line behind it, and a duplicate recorded as UNKNOWN_TAG. A cover
point that is never reached fails the run.

Decisions taken in the models
-----------------------------

The models fix the following, and the RTL and the testbench follow the same
choices.

- A slot accepts its return only from the edge at which its request completes
  on ``mreq_*``. A return for a slot that is still GRANTED is dropped as
  UNKNOWN_TAG (MC-1 and MC-2).
- One RETURNED flag serves both the duplicate check and the release. It is set
  at the write edge R+1, and the release reads the row at R+2 at the earliest.
  The pipeline model shows that this single flag is enough, and that a release
  one edge earlier reads a stale row.
- The tag check in the cycle after capture uses the slot state after the
  capture edge. A duplicate captured on the edge that releases its slot is
  therefore dropped as UNKNOWN_TAG, not DUPLICATE_TAG.
- A grant counts the slots before its edge, so a slot freed by a release read
  is granted again one edge later at the earliest. There is no bypass from the
  release to the arbiter.
- An index line may be read at the head when no index line was read on the
  previous edge and the staging register has at most two words left. The
  staging register then writes its last word on the edge that loads the new
  line. A stricter hold is also correct, but index lines would then leave the
  release 9 or 10 cycles apart instead of 8.
- The fetcher's spacing counter is loaded at its grant, and the next index
  grant is allowed 8 edges later.
- During the drop window a return is dropped without an error flag, whatever
  its tag.

What the models leave out
-------------------------

The message model leaves out cycle timing, the return register, index lines,
``SLOT_LIMIT``, the ``ERROR`` register itself (each return's outcome is checked
instead), descriptors and done tokens. A return during the reset itself is not
modelled, because ``mret_ready`` is low then.

The pipeline model leaves out the main reset and the drop window, the request
queue and ``mreq_ready``, and with them the GRANTED state, because it sends a
request at its grant. It also leaves out ``SLOT_LIMIT``, the descriptor
contexts, done tokens and ``desc_done``, the index reader, its ring credits and
the other user of the index buffer, the release register and the bus after the
read, and the slices' rule for raising a gap (``gap_in`` is free in every
cycle). Strays are limited as in the message model, and in the run as
specified a stray never carries the tag that is granted on the edge that
captures it. The pipeline-stray-at-grant run lifts that limit.

The liveness checks of the message model ask for a drained or full scoreboard
after the last allowed reset, because a reset would otherwise drain it
trivially. After the window closes the unit behaves as from its first reset, so
this covers normal operation too. Neither model checks throughput. Both are
checked at 4 slots only, and 64 slots are not checked.

Counterexamples and their tests
-------------------------------

MC-1 to MC-3 are counterexamples in the protocol of the first plan, which took
a return from the grant on. MC-1 and MC-2 changed the design, which now has the
ISSUED state. MC-4 to MC-10 are planted faults that show each check can fail,
and the faults of MC-4 and MC-8 are hazards that the plan had already fixed.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Id
     - Counterexample and outcome in the design
     - Bench test
   * - MC-1
     - Slot 0 is granted, and a return with tag 0 arrives while the request is
       still in the request queue. The first plan took it as the line of slot 0,
       released the wrong data and later dropped the real line as a duplicate.
       The design drops the stray as UNKNOWN_TAG and takes the real line.
     - bad_tags: with ``mreq_ready`` held low, a return carries the tag waiting
       on ``mreq_tag``, and ERROR must show UNKNOWN_TAG with that tag while the
       real line is released and checked.
   * - MC-2
     - A stray return with tag 0 is captured on the edge at which slot 0 is
       granted, and the check in the next cycle wrote it into the slot's row.
       In the design the slot is then GRANTED, so the stray is dropped as
       UNKNOWN_TAG.
     - bad_tags, as for MC-1. The bench does not sweep a stray across the
       edges around the grant one cycle at a time.
   * - MC-3
     - A line is sent, the main reset is asserted, the window closes and the
       line returns. It is dropped as UNKNOWN_TAG because its slot is free, and
       had the slot been granted and issued again it would be taken as the new
       line. This is outside the L1's guarantee, and the integration notes keep
       the requirement that every line returns within the window.
     - reset_main: lines from before each reset come back in the window and
       must leave ERROR clear with ``STATUS[16]`` set. bad_tags: returns with
       the tags of long-released slots must set UNKNOWN_TAG. A return after the
       window of a line requested before the reset is not driven.
   * - MC-4
     - With allocation at the handshake, two grants before the first handshake
       take the same tag.
     - mreq_stall: ``mreq_ready`` low for long stretches, and every tag must be
       the next slot and never outstanding twice.
   * - MC-5
     - A return for a younger slot is written into the head row, and the release
       reads the wrong line.
     - workload and mreq_stall: returns out of order and the oldest line held
       back, with every line's data checked in the scratchpads.
   * - MC-6
     - A younger returned line is released ahead of the oldest.
     - mreq_stall and workload, with the order of the lines checked in every
       slice.
   * - MC-7
     - A request port that waits for a full queue leaves one request in it when
       no more come, and the scoreboard never drains.
     - back_to_back: a one-line descriptor after a long one must get its
       ``desc_done``.
   * - MC-8
     - Slot 0 returns, and the release reads row 0 on the edge that writes it,
       getting the old word.
     - latency60 (every slot reused with up to 60 lines outstanding) and
       mreq_stall (the oldest line returned last), with the data of every line
       checked.
   * - MC-9
     - Two index lines are read seven edges apart, and the second load
       overwrites a word of the first that is not yet written.
     - mreq_stall: index lines returned in swapped pairs, with every request
       address checked against the reference model.
   * - MC-10
     - An index line waits for staging, and the data line behind it is released
       first.
     - block_diagonal and mreq_stall, with the order of the data lines checked
       in the scratchpads.

The pipeline model also reaches a state in which an index line is held at the
head with a returned data line behind it, although the fetcher is granted at
most once in 8 cycles. The spacing holds between grants, not between slots, so
two index lines can be adjacent in request order when no data line was granted
between them. The data lines behind the second one then wait up to 7 cycles.
This costs throughput only, and the workload runs measure it.
