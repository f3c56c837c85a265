Bench 4: the APB state machine's view of the main reset
========================================================

The APB interface learns that the main domain is out of reset from a reset synchronizer on
``pclk`` whose asynchronous clear is the main domain's synchronized reset. On the frozen RTL
(commit 80408f4) that synchronizer's output fed five registers of the state machine (``state``,
``access_request``, ``apb_ready``, ``apb_slverr``, ``apb_rdata``) as plain next-state data. Its
fall is asynchronous to ``pclk``, so at an edge inside its setup window those registers can resolve
to different branches. With the state machine in idle and a read's setup phase present, the split
leaves ``access_request`` at 1 with the machine idle and ``apb_ready`` and ``apb_slverr`` at 1. The
master sees the read end with an error, as documented, but the register side arms after a main
reset only once it has seen the request low, so every later access waits for an acknowledge that
never comes.

No simulation of the whole block shows this, since an RTL simulator has no setup window. The new
bench of the interface and the registers alone (``tb/apb/sgu_apb_tb.sv``) deposits the split state
just after the edge P at which the flag falls (run ``apb_split``), and drops ``rst_n`` at 50 points
over four ``pclk`` cycles with a read pending and a second one behind it (run ``apb_reset_sweep``).
On the frozen RTL (``make bench-apb-split-fault`` applies the old file to a copy)::

    BENCH FAIL cycle 2357: first read after the split: read of ID begun at Q+3 answered slverr 1, aborted 1, with 0x00000000 after 401 access cycles
    BENCH FAIL cycle 119: read pending at a main reset 0.15 ns after its setup edge answered slverr with 0x00000000 at P+0, expected rdata 0 from P+1

The fix (commit fee9da1) registers the flag once more on ``pclk``, in a flop without a reset so
that it follows the main domain through an APB reset as well, and takes every decision from that
register. Idle also drives the request low unless it starts an access. The interface therefore
takes the reset at P and answers as in reset from P+1, one ``pclk`` edge later than before, and
an access whose acknowledge it takes at P now completes normally with the data read before the
reset. The interface specification's paragraph on APB access during the main reset says so, and
``reset_main`` checks the outcome by the edge of the answer. The sign-off crossing entry for the
main domain's reset now names the capture synchronizer as its only destination.

================  =============================  =================================
RTL               apb_split, apb_reset_sweep     reset_main, reset_apb, other runs
================  =============================  =================================
frozen (80408f4)  both fail (hang; slverr at P)  reset_main fails its new check
fix, first try    pass                           reset_apb fails: the new flop was
                                                 cleared by the APB reset, so the
                                                 first access after presetn erred
fix (fee9da1)     pass; first read after the     all pass; workload 993 lines per
                  reset takes 4 access cycles    1000 cycles, latency60 1000
================  =============================  =================================

In the same change latency60 gained its floor of 990 lines per 1000 cycles, which it had lacked.
``make bench-latency60-fault`` frees every slot one edge after its release in a copy of the
scoreboard, and the run then fails::

    BENCH FAIL cycle 4554: latency60 stream ran at 984 lines per 1000 cycles, expected at least 990

Not checked: the sweep's 50 points all fell where the pending read's acknowledge had not reached
the interface by P, so the normal answer at P is covered only by the two resets of ``reset_main``
that fall while the acknowledge crosses. The late case of the end of the reset (four edges, when the
synchronizer's first stage resolves late) cannot occur in RTL simulation.
