Bench 3: bursts of descriptors without lines
============================================

The ``empty_burst`` run offers bursts of 20 to 28 descriptors without lines, in the three forms
(no rows, no tiles, neither), each followed at once by descriptors with lines, and then 16
descriptors of 18 lines with 1 to 16 empty ones between them, at full rate with return latencies of
20 to 56 cycles. Every descriptor is read back at its ``desc_done``. It was written from the interface
specification, which allows a descriptor without lines anywhere in the stream.

On the frozen RTL (commit 4a7a9e3) it failed::

    BENCH FAIL cycle 538: request for line 0x02e00022d (tag 24), which no accepted descriptor still needs

The index fetcher takes four cycles for a descriptor without lines and the reader two, and such a
descriptor retired as soon as the reader had passed it. The fetcher therefore fell behind the
oldest context and read contexts that later descriptors had taken: descriptor 22's list lines were
requested at edges 472 and 480 from fetcher pointer 14, and again at 538 and 550 from pointer 22.
A probe outside the repository, which read the fetcher's pointer in a copy of the bench, showed it
16 descriptors behind the tail at edge 472, where the 4-bit pointers are equal. A lag of exactly 16
leaves the fetcher idle: 31 descriptors without lines after one with lines hung until the watchdog
at edge 5515. Eleven descriptors without lines followed by one with lines, from an idle unit, gave a
duplicate request at edge 353 (``+bursts=1 +burst=11 +tail_jobs=1 +lead_jobs=0 +groups=0``); ten
passed.

Traffic within every limit of the interface specification reaches it. With descriptors of 18 lines
and up to K descriptors without lines between them, 12 seeds each:

===================================  =================
K                                    seeds that fail
===================================  =================
6, 8, 9 or 10                        0 of 12
11                                   5 of 12
12                                   8 of 12
16                                   every seed
===================================  =================

The fix (design review DR-53) retires a context only once the index fetcher has passed it, so
the fetcher is never more than the eight contexts behind the tail. It adds the fetcher's pointer to
the context table's retire condition. Descriptors without lines now retire at the fetcher's rate.
The specification's rule for them says so.

=========================  ===========================  =======================================
RTL                        empty_burst                  other twelve runs
=========================  ===========================  =======================================
frozen (4a7a9e3)           FAIL at edge 538, 8 errors   pass; workload 995 lines per 1000 cycles
with the fix               pass, 268 descriptors        pass; workload 993 lines per 1000 cycles
=========================  ===========================  =======================================

Sign-off's bench takes at most twelve runs, so the stimulus is the last phase of ``back_to_back``,
and ``empty_burst`` runs the same phase alone in ``make bench``, with plusargs to shape it. The
top level is rebuilt from synthesis on the fixed RTL (top run 21). The mutant draws of sign-off's
bench change with the RTL and are judged again by CI's mutant check.
