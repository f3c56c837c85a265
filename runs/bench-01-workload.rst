Bench run 1: first full run of the testbench
============================================

The first run of all twelve bench runs on the complete RTL failed every run on one check:
``apb_rdata`` kept the value of the last read after the access completed, while the interface
specification says it is 0 outside the completing cycle of a read::

    BENCH FAIL cycle 77: apb_slverr 0 and apb_rdata 0x53475501 outside the completing cycle

The APB interface now clears ``apb_rdata`` in every cycle that does not complete a read. After the
fix all twelve runs pass in 6.8 s, and sign-off's bench check passes at both levels.

==================  ==============================
run                 figure
==================  ==============================
workload            lines_per_kcycle 995 (limit 990)
latency60           1000
one_slice           917, longest read blocked 16 edges
back_to_back        998 with 26-line descriptors
block_diagonal      983
==================  ==============================

Sign-off's mutant check then passed its bars on the top (678 s on 4 cores) with seven survivors,
each of which needs a better test.
