Top run 27: the top's ECO on slice run 24's views
=================================================

Top run 27 reruns the top's ECO (threshold swaps, then the hold ECO with its slew stage and split
clock leaves) and final stage on top run 26's routed database, with slice run 24's final views
(``runs/slice-14-grt-slew-margin.rst``); nothing before the ECO changed (top commits as top run
26; its tree and routing read slice run 15's views). The ECO routed at 8 threads, at its first
attempt (3,606 nets).

ECO
---

::

    ECO before: worst setup slack -92.06 ps (before the 79 threshold swaps)
    ECO hold before:   slow setup worst -59.03 ps, 4 endpoints below 0; fast hold worst -2.31 ps; 6 slew misses
    ECO slew: 8 nets over the target; 3 drivers sized up, 3 buffers added, 2 nets left
    ECO clock slew: 27 clock pins over 55 ps at typical, on 5 nets; 5 clock nets split
    ECO hold repaired: slow setup worst -51.93 ps, 2 endpoints below 0; fast hold worst +10.00 ps
    ECO hold after:    slow setup worst -50.80 ps, 2 endpoints below 0, TNS -84.39 ps
    ECO hold after:    fast hold  worst  +2.00 ps; 3 slew misses

The two failing endpoints are output ports::

    u_slice3/clk (sgu_slice)                       310.4 ps
    u_slice3/scan_out[3] (sgu_slice)     54.4 fF   700.1 ps   (the slice's Liberty arc)
    output3465/Y (BUFx6f_SL)                        34.7 ps
    scan_out[20] (out)                            1046.3 ps arrival, 994.4 ps required (471 ps output budget)
    slack -51.9 ps; scan_out[16] from u_slice2 the same way, -34.7 ps

The functional mode times the scan ports at half the period, as the stand-in for the shift paths
that the flow's repair must see (``flow/sdc/sgu_top_func.sdc``). Slice run 24's SS view gives its
clock-to-scan_out[3] arc 602.6 ps at the smallest load and 700.4 ps at 92 fF, against 513.3 and
822.2 ps in slice run 23's: inside the slice, the chain end ``u_keep/out_data[21]`` now reaches its
port through a BUFx16f and the two BUFx6f repeaters that the global-route slew repair added, the
last driving 57 fF to the port (403 ps of slew at the port; the slice's own output setup there is
+35.0 ps against its 471 ps budget). Correction (read again with top run 28): the 54.4 fF in the
report above is the load that the timer puts on the slice's pin, not the top's wire; extracted, the
top's port buffer stands 1.0 to 1.3 um from each slice's ``scan_out[3]``, and slice 0's net to it
carries 0.11 fF.

Sign-off, recorded
------------------

``signoff run signoff/sgu_top.toml -j 8 --record``, with the row ``sgu_top:slack`` added to
``signoff/pending`` (32 minutes)::

    OPEN  slack        47 of 48 items passed    output_setup/func/SS: -52.7 ps, u_slice3/scan_out[3] to scan_out[20];
                                                2 of 2,156 endpoints miss, by 88.1 ps in all
                                                setup/func/SS +5.1 ps, TT +157.4, FF +225.3; hold/func/FF +2.0 ps,
                                                TT +15.0, SS +14.6; output setup at TT +97.0 ps
    PASS  clocks       16 of 16 items passed    port register skew 37.6 ps at SS; clock-pin slew 56.9 ps at TT
    PASS  electrical   13 of 13 items passed
    PASS  ir           drop/VDD 0.912 %, drop/VSS 0.83257 % (at most 1.6)
    PASS  power        327.7 mW at TT with the four slices
    OPEN  levels       the slice's sign-off (slice run 24) is OPEN
    SIGNOFF OPEN sgu_top (not signed off): 27 passed; open: slack, levels

Before and after
----------------

::

    figure                              top run 26 (slice run 23)   top run 27 (slice run 24)
    setup at SS, register paths         +10.6 ps                    +5.1 ps
    output setup at SS                  met                         -52.7 ps (scan_out[20], scan_out[16])
    hold at FF                          +2.0 ps                     +2.0 ps
    clock-pin slew at TT                56.6 ps                     56.9 ps
    port register skew at SS            37.5 ps                     37.6 ps
    power at TT                         326.7 mW                    327.7 mW
    verdict                             OPEN, 28 passed             OPEN, 27 passed (slack, levels)

What it needs: the chain end's net in the slice rebuilt with its port buffer at the port (the
global-route slew repair should leave a chain end's port net to the port buffer), then both
levels run again. Not tried in this run.
