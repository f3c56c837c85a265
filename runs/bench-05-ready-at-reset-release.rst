Bench 5: the ready ports between the raw reset and the level's own
==================================================================

``mret_ready``, ``desc_ready`` and each ``rd<s>_ready`` are the level's ready registers ANDed with
the raw ``rst_n``. The interface specification (section Resets, main reset alone) asserts them at
edge E, r+2 or r+3, where r is the first edge after ``rst_n`` rises: in the two edges between, the
raw reset no longer gates the port while the level's synchronized reset still holds the logic, so
the registers alone keep the ports low.

The bench checked these ports low while ``rst_n`` was low, ``desc_ready`` rising at r+2 or r+3,
and ``mret_ready`` high from the fourth edge after the release, but not ``mret_ready`` or the read
ports in the edges between. A scoreboard whose return-ready register is 1 during reset (line 95 of
``rtl/top/sgu_scoreboard.sv``, ``return_ready <= 1'b1;`` in the reset branch) therefore passed every
run, though it raises ``mret_ready`` at the top's port with the raw ``rst_n``, so that a return
offered in the two cycles in which the scoreboard is still held in reset completes at the port and
is lost.

Each run now records the edge at which ``mret_ready`` and ``rd0_ready`` to ``rd3_ready`` rise after
every release of ``rst_n`` in every run, and fails unless it is r+2 or r+3. ``make bench-return-ready-fault`` applies that
change (``tests/cases/bench/return_ready_reset.sed``) to a copy of the RTL and requires
``reset_main`` to fail with it; on commit 8f28d06 it does, at every one of the run's four
releases::

    BENCH FAIL cycle 27: mret_ready asserted at edge r+0 after rst_n rose, expected r+2 or r+3

On the RTL all sixteen runs of ``make bench`` pass with the new check. CI runs the planted fault
(step ``return-ready-fault``). The RTL is unchanged.

Not checked: the late case of the release (E = r+3, when the synchronizer's first stage resolves
late) cannot occur in RTL simulation, so only r+2 is seen; ``desc_ready`` is still checked by its
own rule, which also depends on ``DESC_ENABLE``.
