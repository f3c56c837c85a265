Top run 28: the slices' tap pads trimmed and the register files' clocks sped up in the ECO
===========================================================================================

Top run 28 reruns the top's ECO and final stage on top run 26's routed database, with slice run
24's final views, as top run 27 did (``runs/top-14-slice-24-views.rst``); what changed is the hold
ECO's repair session, which now trims the clock before any repair (``flow/top/eco_clock_pads.tcl``).
The ECO routed at 8 threads, at its first attempt. A trial on a copy (below) came first.

Why
---

The tree stage pads each slice's tap with BUFx4_SL buffers in series until the slice's registers,
at the slice's mean tree latency, meet the top's registers' mean arrival. It measures on placement
estimates, with all pads of one tap at one point, so the estimate has no wire between them. Flat,
on top run 27 with slice run 24 at SS, the mean register arrivals were::

    top registers 511.9 ps; slice 0 (no pads) 511.4; slice 1 (3 pads) 531.0;
    slice 2 (7 pads) 566.9; slice 3 (10 pads) 583.9

That spread made the flat insertion 670.6 ps and the skew 165.4 ps at SS, and it made the top miss
output setup on the chain ends of slices 3 and 2 (``scan_out[20]``, ``scan_out[16]``): their
clock-to-output arcs start later by the same amount. The register files' clock pins came 50 ps
after the top's registers (562.5 ps mean, 610.0 ps late at the latest): each ``clock_file_*``
BUFx4 drove a file's clock pin (25.5 fF) in 66 ps behind a leaf buffer's 17 loads.

What the ECO does now
---------------------

In the hold ECO's repair session, on the extracted wires and after its first repair_design:

1. For each slice, the pads are followed back from the slice's clock pin, and the last k are
   removed, the k that brings the slice's mean register arrival (its clock pin's arrival at SS plus
   the slice's mean latency, now written with its final views) nearest an aim 4 ps before the
   top's mean. The pin hangs on the output of the pad before them; that net is routed again.
2. The pads left may take another size of the same SLVT buffer, one at a time from the last back,
   while the slice stands more than 2 ps from the aim.
3. Each ``clock_file_*`` buffer becomes a BUFx12f_SL where that brings its pin earlier, unless
   the worst setup slack at SS then falls below 15 ps and falls.

Trial for top run 28, on a copy
-------------------------------

The trial's first version removed pads and then moved the pads left to LVT and RVT while a slice
was early. At SS it matched the slices to the top within 0.5 ps (510.5, 512.3, 511.8 against
512.1 ps in the session), and the sizing of all 18 file buffers took their pins about 28 ps
earlier. Its sign-off run of slack, clocks and electrical alone (``--only``), and the flat checks:

- slack open: setup -9.0 ps at SS on the clock gate enable from ``u_scoreboard.released_pointer``
  to ``u_staging``'s clock gate (+4.0 ps in the trial's ECO before the file sizing): the larger
  file buffers load the leaves' input nets, and the registers under the sibling leaves came later;
  the scan outputs passed;
- electrical failed on two pins: the inputs of the split buffers that the slew stage had put on the
  reset net to the four slices (466 ps), where top run 27's routed wire had met the limit;
- clocks failed on clock-pin slew at TT, 72.7 ps at ``u_contexts.g_context[7].left[13]``;
- flat: insertion 601.2 ps and skew 96.7 ps at SS, skew 111.6 ps at FF; hold at FF -16.3 ps on
  40 paths. The pads moved to LVT and RVT scale otherwise between the corners than the SLVT tree.

So the committed ECO keeps the pads in SLVT and only resizes them, guards the file sizing by the
setup slack, and leaves the split off at the top (``ECO_SLEW_SPLIT_LENGTH=0``).

Top run 28
----------

::

    ECO before: worst setup slack -92.06 ps (before the 79 threshold swaps)
    ECO hold: 6 cells added by repair_design
    ECO pads: top registers 6392, mean arrival 512.1 ps at the slow corner; slice register latency 286.9 ps

    slice       pads    clk pin  registers     excess  removed  resized    new pin   new regs
    u_slice0       0      220.9      507.8       -4.3        0        0      220.9      507.8
    u_slice1       3      240.5      527.4       15.2        1        0      219.7      506.6
    u_slice2       7      276.4      563.3       51.2        3        0      214.1      501.0
    u_slice3      10      293.3      580.2       68.1        3        2      220.2      507.1

    ECO pads: 12 register file clock buffers now BUFx12f_ASAP7_75t_SL, 6 left as they were for setup
    ECO hold repaired: slow setup worst +20.12 ps; fast hold worst +10.00 ps; 3 slew misses
    ECO hold after:    slow    setup worst +2.06 ps, hold worst +25.45 ps
    ECO hold after:    typical setup worst +140.61 ps, hold worst +14.99 ps
    ECO hold after:    fast    setup worst +198.57 ps, hold worst +0.85 ps

Slice 2 stays 7 ps before the aim: the smaller sizes of the buffer were not slower on a pad's short
net, so the fine step found nothing to take.

Sign-off, recorded
------------------

``signoff run signoff/sgu_top.toml -j 14 --record``, with the row ``sgu_top:slack`` taken out of
``signoff/pending`` (17 minutes)::

    PASS  slack        48 of 48 items passed    setup/func/SS +2.1 ps (released_pointer[1] to u_staging's clock gate);
                                                output_setup/func/SS +20.5 ps (u_slice1/scan_out[3] to scan_out[12]);
                                                setup at TT +156.6, FF +225.7; hold/func/FF +0.85 ps, TT +15.0, SS +25.4
    PASS  electrical   13 of 13 items passed    worst slew hold4398/Y 288.3 ps at SS
    PASS  clocks       16 of 16 items passed    port register skew 37.7 ps at SS; clock-pin slew 57.8 ps at TT
    PASS  ir           drop/VDD 1.4417 % (at clock_file_..._g_part_5__..._rclk), drop/VSS 0.83257 % (at most 1.6)
    PASS  power        327.8 mW at TT with the four slices
    OPEN  levels       the slice's sign-off (slice run 24) is OPEN
    SIGNOFF OPEN sgu_top (not signed off): 28 passed; open: levels

The VDD drop rose from 0.912% to 1.442%: its peak stands at one of the sized file clock buffers.

Flat, both levels (``make flat``)
---------------------------------

::

    figure                                top run 27               top run 28
    func SS setup                         -60.6 ps, 49 endpoints   -16.8 ps, 4 endpoints (scan_out[12], [8], [16], [20])
    rd0-in / rd1-in / rd2-in / rd3-in     -24.3 / -5.2 / +29.4 / +56.7 ps   +6.0 / +5.6 / +1.0 / +16.7 ps
    func TT / FF setup                    +68.0 / +141.7 ps        +86.7 / +144.9 ps
    hold at FF                            +2.0 ps                  -15.9 ps, 40 endpoints
    insertion at SS / TT / FF             670.6 / 513.7 / 426.9    599.3 / 478.3 / 423.9 ps
    skew at SS / TT / FF                  165.4 / 109.3 / 85.4     95.5 / 92.4 / 110.0 ps
    IR, both levels added                 1.243%                   1.773% (at most 2%)

At SS the slices now sit with the top (mean late arrivals within 8 ps), and insertion and skew
pass there and at TT. At FF the slices whose pads came out are early: slice 3's registers span
313.9 to 376.5 ps against slice 0's 341.5 to 404.1 ps, since the pads' delay falls more from SS to
FF than the trunk's wires do; the skew at FF is then 110.0 ps. The flat hold misses at FF are
input ports into the top's registers (``scan_in[3]`` to ``u_scoreboard.captured_data[268]``,
``mret_data`` into ``captured_data``): the constraints' port budgets count from the register whose
clock arrival lies nearest the mean at every corner (sign-off's ``at_mean_arrival``), and flat,
with the slices' registers among the candidates, that register is clocked at 307.7 ps at FF, while
the top's port registers' mean there is 361.3 ps. The top's own sign-off, where the slices are timing views, takes
one of the top's registers and meets hold there (+0.85 ps). A copy of top run 28's hold ECO with a
hold margin of 25 ps on every path from an input port found no such path below it in the top's own
timing and added nothing, so the margin was not kept. The flat setup misses are the four slices' chain ends, whose clock-to-output arc in slice run
24 still carries the two global-route repeaters.

Not solved here: the pads cannot match the slices to the top at SS and FF at once; a tap whose
delay scales with the trunk's wires (a wire detour, or a trunk rebuilt so that the taps need no
pads) would, and rebuilding the trunk reruns the top from its tree stage.
