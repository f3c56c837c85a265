Bench run 2: surviving mutants and the return-path checks
=========================================================

Sign-off's mutant check left five survivors at the top (top run 14's full sign-off) and three at the
slice. The report lines were::

    survivor 8 (all): rtl/slice/sgu_slice_read_port.sv:83: bit 1 of a constant inverted in
      'end else if ((stored == 2'd0) & push) begin', in the logic of u_slice3.u_read_port.entry_age
    survivor 103 (control): rtl/slice/sgu_slice_read_port.sv:79: u_slice1.u_read_port.entry_age[5] inverted
    survivor 13 (all): rtl/common/sgu_clock_gate.sv:9: u_read_port.result_read stuck at 1 at pin ENA

The cause was the same in most of them. The top bench compared a read only when no accepted
descriptor was still writing its row, and it held read waits to limits one or two cycles looser than
the specification's bounds. It never saw when a line was written, so a gap request raised two cycles
early or four cycles late changed nothing that it checked. Slices 1 to 3 never waited for a gap in any
top-level run (the longest wait was 1 cycle), so their read queues were not exercised at all.

The top bench now carries a model of the return path, written from the specification's edge tables.
It releases the oldest slot at R+2, one a cycle, leaves a cycle empty for each gap register that is
set, holds an index line 8 edges behind the last one, and loads each line into slice s's writer at
E+7+s and its bank at E+8+s. Each read port runs the two-entry queue, its blocking rule and its own gap
request at h+8. Every read is compared, at the edge it is issued, with the scratchpad as the model has
written it by then, so rows that are being written in mid-traffic are checked by the read-after-write
rule. The bench also checks ``rd_rvalid`` to the edge, ``rd_ready``, ``desc_done`` to the edge where
the last data release decides it, that ``rd_rdata`` holds between reads, and the bounds of 19+2s and
28+4s cycles. Half of the random reads go to the rows at the slice's write pointers. The one_slice run
gains a phase in which slices 1, 2 and 3 are each written alone on consecutive edges (the last tile of
a descriptor sits in the last of 300 block rows), with that slice's port reading every cycle and
returns or requests taken late in four of its five passes.

The slice bench sweeps every magnitude bit of the 2:4 comparators (one element of each group split
high or low at one bit, the others equal above it), draws groups whose magnitudes agree above a random
bit, checks that ``rd_rdata`` holds between reads, and resets the slice while a waiting read's gap
request is still unserved, after which the first blocked read must raise its own request at h+8.

Survivors
---------

Each mutant was applied to a copy of the RTL outside the checkout (``BENCH_RTL_DIR`` and
``SLICE_BENCH_SLICE_DIR``), with an instance-only mutation given its own copy of the slice, and all
runs were made on it.

=====  ======  ==================================================  ==========================================  ==========================
draw   level   mutation                                            test or proof                               result
=====  ======  ==================================================  ==========================================  ==========================
8      top     slice 3: a read pushed into an empty queue starts   one_slice, slice 3 written alone; release   killed (one_slice:
               at age 2, so its gap request comes 2 cycles early   and read timing checked to the edge         ``rd_rvalid`` an edge early)
27     top     drop window: bit 1 of ``remaining - 1`` inverted    proof: the count differs only in bit 1      equivalent, proved (sby,
                                                                   while bit 0 is set and reaches 0 on the     k-induction); stays a
                                                                   same edge; ``make mutant-proofs``           survivor in the count
30     top     slice 3 shift network, level 1 lane 23: ``stay``    proof: in every mode and format lane 23     equivalent, proved (sby,
               ignores distance bit 1                              reaches level 1 with that bit clear, fed    k-induction); stays a
                                                                   from the keep and prefix stages             survivor in the count
94     top     index reader: ``prefer_column`` resets to 1         proof: the reader and its mutant agree      equivalent, proved (sby,
                                                                   while lines of one ring at most are         k-induction) under that
                                                                   filled before the first start after a       assumption; stays a
                                                                   reset; ``make mutant-proofs``               survivor in the count
103    top     slice 1: bit 2 of the second queue entry's age      one_slice, slice 1 written alone with       killed (one_slice:
               inverted at the register                            returns and requests taken late             ``rd_ready`` low with 1
                                                                                                               read queued)
13     slice   read port: the output register's clock gate         ``rd_rdata`` holds between reads, at both   killed (every slice run,
               always enabled                                      levels                                      first at edge 19)
22     slice   BF16 group 7: bit 3 of ~b stuck at 0 in the         comparator bit sweep and near ties in the   killed (compaction: the
               compares against element 3                          compaction run, near ties in the top's      keep stage's own
                                                                   data                                        ``bf16_two_kept`` fires)
103    slice   read port: ``head_requested`` loses its reset       reset with an unserved gap request, then    killed (reset: ``gap_out``
                                                                   a blocked read that must request at h+8     0, expected 1)
=====  ======  ==================================================  ==========================================  ==========================

Draw 94 changes only the ring that the index buffer's shared read port serves when both ring
streams ask in a cycle before the first read after a reset. At every later cycle ``prefer_column``
holds the value written at the last grant, which is the same in both versions. Neither the
specification nor the interface specification defines the order of the two rings at this port, so
the mutant can be seen only through the reader's outputs, and only if both streams can ask before
the first read.

The proof (``tests/cases/mutants/index_reader_equivalence.sv``, the third entry of
``make mutant-proofs``) puts the reader with its two ring streams beside its mutant, drives both with
the same free inputs, which change at rising clock edges only, and starts them from the same state in
a reset. The clock is free as well, and each clock gate is modelled by its function (the enable
latched while the clock is low) with ``multiclock on``, so the gated words of the stream buffers hold
as they do in the RTL. Every output, every register but ``prefer_column``, and ``prefer_column``
once a read has been made are asserted equal. Until the first read the invariants hold both streams
at line 0 with nothing in flight or buffered, and once the reader has started, line 0 of one ring at
most is filled. The one assumption on the inputs is that lines of one ring at most are filled between
a reset and the reader's first start.

The assumption is not proved formally. It rests on the timing of the fetch path. The first index line
after a reset reaches its ring 16 edges after the fetcher counts its descriptor at the earliest, and
the staging fills the next line 8 edges later at the earliest, while the reader starts that
descriptor within 16 edges of the count, because it is never more than seven empty descriptors short
of it at two cycles each. A probe on a scratch copy of the unchanged RTL (not committed) counted the
fills before the reader's first start after each of the 15 resets in the twelve bench runs. There
were none, and the second fill came 39 edges after the start at the least (one_slice). An earlier
probe found that the first index buffer read after every one of these resets was a row read with the
column ring not asking.

The planted fault for this proof removes the enable of the ``prefer_column`` update
(``end else if (buffer_read_enable)`` becomes ``end else``). A third run, on a scratch copy of the
proof without the assumption and as a bounded check, shows what the assumption excludes.

=============================================  =================================================
run                                            result
=============================================  =================================================
``make mutant-proofs``                         all three proved equivalent in 171 s, of which
                                               the index reader took 161 s (basecase and
                                               induction at depth 12, two solver processes)
``make mutant-proofs MUTANT_PROOF_FAULT=1``    all three fail, in 89 s. The index reader's
                                               basecase fails at step 9, where ``prefer_column``
                                               differs after a row read and an idle cycle
assumption removed, bounded check at depth 12  fails at step 5 in 35 s. Line 0 of both rings is
                                               filled before the start, and ``buffer_read_addr``
                                               is 0 (row) on the RTL and 64 (column) on the
                                               mutant
=============================================  =================================================

Sign-off takes no proof from the project, so the draw stays a survivor in its count.

Planted faults
--------------

Three faults were planted in scratch copies to show the new checks fail.

==================================================  ========================  ===============================================
fault                                               bench before              bench now
==================================================  ========================  ===============================================
bank write shows one edge late, a read at the next  12 of 12 pass             11 of 12 fail on read data, for example
edge gets the old word                                                        ``slice 1: value row 2 issued at edge 467,
                                                                              bank 2 read 0...0, expected 6041...``
bank port takes writes one edge later and the read  12 of 12 pass             11 of 12 fail on ``rd_rvalid`` timing
block moves with it (return path one cycle longer)
two more register stages between the shift network  10 of 12 pass; the        11 of 12 fail on ``rd_rvalid`` timing, read
and the writer                                      wait limit caught it      data and ``rd_ready``
                                                    in one_slice and modes
==================================================  ========================  ===============================================

The apb run passes on all three, since it reads only an idle unit. On the unchanged RTL every run of
both benches passes.

Bench time
----------

=======================  ==================  ==================
item                     before              after
=======================  ==================  ==================
``make bench``           331 s               302 s
its 12 runs              4.3 s               4.7 s
``make slice-bench``     250 s               350 s
its 4 runs               0.9 s               0.5 s
=======================  ==================  ==================

Nearly all of the time is the Verilator build of the RTL on 3 threads, which varied between 280 s and
450 s from one build to the next with the load of the shared machine. The runs themselves grew by
0.4 s.

Sign-off
--------

``signoff run signoff/sgu_top.toml --only bench,mutants,coverage -j 3`` and the same for the slice,
each into its own folder, drew the same mutants as before::

    sgu_top    mutants   all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
                         control 95 % (at least 70), 19 of 20 caught
    sgu_slice  mutants   all 100 % (at least 85), 30 of 30 caught
                         control 100 % (at least 70), 20 of 20 caught

At the top, draws 8 and 103 are caught by one_slice, and 27, 30 and 94 remain, the three shown
equivalent above. At the slice, draw 13 is caught by the top bench's bad_tags run (``rd_rdata`` held), 22
by its modes run and 103 by its one_slice run, before the slice's own bench. Bench and coverage pass
at both levels (coverage 100% of lines and branches). The top's mutant check took 656 s and the
slice's 1,340 s on 3 threads.

Open
----

The interface specification says that ``rd_rdata`` is meaningful only with ``rd_rvalid``. The hold
check that kills slice draw 13 rests on the clock-gated output register, which the specification
describes, and the interface specification should say so in a sentence. Draws 27, 30 and 94 are
proved equivalent but stay in sign-off's count, since it takes no proof from the project. The proof
of draw 94 holds under an assumption on the fill timing that is argued but not proved. Only the bench,
mutant and coverage checks were run on the new bench, and its gate-level runs (gatesim) and CI's
checks were not.
