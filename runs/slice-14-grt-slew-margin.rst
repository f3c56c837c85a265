Slice runs 24a, 24b and 24c: slew repair with a margin on the global routes, tile roots on the VSS strap
=========================================================================================================

The three runs rebuild the slice from placement on the committed flow: synthesis and the floorplan
as before (the placement ran again because its database had been cleared), the tree stage with the
station tiles' root buffers moved onto the M5 VSS strap, and the global-route stage with the new
slew repair (``flow/slice/global_route_slew.tcl``). They differ in the slew margin on the global
routes (24a: 40%, 24b: 50%) and in the ECO's slew stage (24c: 24a's database with
``SLICE_ECO_SLEW=1``). The threads were 6 for synthesis to placement and 7 from the tree on, two
runs side by side.

Diagnosis, read on slice run 23
-------------------------------

Slice run 23's routed database before its ECO (``5_3_fillcell.odb``), extracted here as sign-off
extracts it (the kit's RC rules, sign-off's via resistances) and timed at SS, already had 245 pins
over the 320 ps slew limit; sign-off counted 258 after the ECO. The ECO is therefore not what makes
them. The same pins on the global routes' estimate, on the database that the global-route repair
worked on (the estimate SPEF that the stage writes)::

    group          pins   slew on the global routes   routed    routed / global routes
    u_prefix         40   586 ps                      594 ps    0.98
    u_keep           40   278                         331       0.84
    bout_data        91   233                         357       0.66
    u_banks          23   224                         363       0.63
    u_writer         29   (nets the repair changed)   353       --

    of 232 pins on unchanged nets: 122 over 256 ps on the global routes, 196 over 208 ps,
    217 over 192 ps, 223 over 176 ps

The routed wires carry about a fifth more capacitance and a tenth more resistance than the
estimate on the long feedthrough nets (bout_data[131]: 1.20 and 1.10), and some nets took other
layers once routed (bout_data[155]: 2.0 and 2.9). repair_design on the global routes saw 31 slew
violations. It also left the 38-load net of the XNOR ``u_prefix/_2047_`` as it was: on run 23's
database, run again alone with placement parasitics, it counted that net (545 ps at its loads) as
repaired and changed nothing (``Resized 0, Buffers 0, Nets repaired 1``).

Fix
---

``flow/slice/global_route_slew.tcl`` takes the place of the platform's repair_design in the global
route stage's repair (``flow/common/global_route_repair.tcl``, unchanged; the slice's post-route
hook redefines ``repair_design_helper``):

1. repair_design with ``-slew_margin`` SLICE_GRT_SLEW_MARGIN and ``-cap_margin`` 20;
2. every net left with a pin over the limit less the margin is mended at its driver: a repeater
   (BUFx6f) halfway to its loads' centroid where its farthest load stands over 70 um away, a larger
   size for a buffer or inverter, a BUFx12f beside any other driver; two rounds.

Setup is left to the stage's repair_timing. The new cells are legalized and routed with everything
else, so no wire is rerouted round a finished layout.

The station's three tile root buffers are moved onto the nearest M5 VSS strap in the tree stage
(``flow/slice/cts_post.tcl``, with ``flow/common/eco_strap_move.tcl``), before the tiles are padded
and legalized, and stay locked through the stage::

    ECO strap: clkbuf_0_clknet_tile_u_station_gated_clk_west2 (BUFx16f_ASAP7_75t_L) from x 2.646 to 5.346 um, on the VSS strap at 5.916 um
    ECO strap: clkbuf_0_clknet_tile_u_station_gated_clk_west0 (BUFx16f_ASAP7_75t_L) from x 7.938 to 5.346 um, on the VSS strap at 5.916 um
    ECO strap: clkbuf_0_clknet_tile_u_station_gated_clk_west1 (BUFx16f_ASAP7_75t_L) from x 6.48 to 5.346 um, on the VSS strap at 5.916 um

Global routes
-------------

::

    figure                                 slice run 17   24a (40%)   24b (50%)
    repair_design: slew violations found   31             548         1,089
    nets mended after it (round 1)         --             271         276
      of them repeaters                    --             265         258
    pins left over the target              --             1           1
    hold buffers                           78             186         198
    cells added                            88             641         1,137
    setup before repair / after            -8.8 / +4.5    +10.6 / +5.7   +10.6 / -22.8
    hold after                             +4.2           +1.0        -0.6
    overflow (gcell edges, total)          432            549         453

Detailed routing reached zero violations on both (its first iterations: 17,650 and 3,428
violations on 24a against 16,931 and 3,565 on slice run 17).

Routed, before the hold ECO
---------------------------

The ECO's own extraction after the threshold swaps::

    figure                      slice run 23   24a        24b
    setup at SS before swaps    -35.8 ps       -23.2      -113.2
    setup at SS after swaps     --             -2.6       +7.7
    hold at FF                  --             -6.5       -5.5
    slew misses at SS           232            25         28

24b's remaining misses were the larger (up to 520 ps against 24a's 422), on the same nets, and its
ECO was stopped during routing, to free its cores for 24c.

The nets left on 24a: ``u_writer/net7902`` (a BUFx12 at (45, 64) um driving 11 loads, two of them
57 um further south, 39 fF of wire once routed: 382 ps), 10 ``bout_data`` ports (up to 370 ps),
``scan_out[3]`` (422 ps, a port buffer far from its port) and three pins in ``u_shift_high``.

Slice run 24c: the ECO's slew stage on 24a
------------------------------------------

24c reran 24a's ECO from its swapped database with ``SLICE_ECO_SLEW=1`` (sizing at each driver). The
stage listed 46 pins over 288 ps, sized three drivers (``u_station/_0884_`` INVx3 to INVx6, the port
buffers of bout_data[158] and bout_data[130]) and then stopped::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco_hold.tcl, 106 EST-0104

The same stage ran to its end on slice run 21 and runs at the top, where repair_design comes first.
It was not pursued; the slew stage stays off at the slice.

Slice run 24a's hold ECO, first and second
------------------------------------------

The first hold ECO (222 hold buffers, 3,799 nets routed again, routed at its first attempt) ended::

    ECO hold after: slow setup worst -320.99 ps, 2 endpoints below 0, TNS -462.71 ps
    ECO hold after: fast hold  worst   +7.37 ps
    ECO hold after: 33 slew and 2 capacitance misses

Both failing paths end at bank 1's write data::

    u_banks/data[232]$_DFF_P_/QN  SDFHx2_R
    u_banks/hold8548/Y            HB4xp67_R   49.1 fF, 1,183.7 ps of slew, 496.6 ps
    u_banks/_1208_/Y              INVx1_R     377.3 ps of slew, 534.7 ps
    u_banks/g_bank[1].u_sram/u_macro/wd_in[104]                     slack -321.0 ps

The repair had put the HB4xp67 beside its driver, 24 um from its load, and the rerouted wire to the
load came out at 49 fF. The hold ECO now moves a new hold buffer (or delay cell) with one load
beside that load where it stands over 20 um away (``ECO_HOLD_AT_LOAD=20`` at the slice,
``flow/common/eco_hold.tcl``), so the register drives the long wire and the delay cell a short one.
The second hold ECO, on the same swapped database, moved five buffers (20.4 to 24.4 um) and ended,
with 14 threads::

    ECO hold repaired: slow setup worst +5.21 ps; fast hold worst +10.00 ps; 25 slew misses
    ECO hold route:    3,801 nets to route; routed at its first attempt
    ECO hold after:    slow    setup worst +3.86 ps, hold worst +23.77 ps
    ECO hold after:    typical setup worst +37.43 ps, hold worst +16.96 ps
    ECO hold after:    fast    setup worst +55.82 ps, hold worst  +8.84 ps
    ECO hold after:    31 slew and 0 capacitance misses

This is slice run 24, the committed flow: margin 40% on the global routes, tile roots on the VSS
strap, hold buffers beside their loads, the ECO's slew and strap stages off.

Static drop
-----------

Sign-off's ir check alone (``--only ir``) on 24a's first final database, whose placement the second
ECO kept but for its new cells::

    drop/VDD  0.329 % (at most 0.4), 2.3 mV at clkbuf_4_3__f_clknet_tile_u_station_gated_clk_west1 (3.186, 51.84)
    drop/VSS  0.33071 % (at most 0.4), 2.31 mV at clkbuf_pad_134 (81.945, 19.17)

against 0.344% and 0.40686% on slice run 23. The pending row of the slice's ir check is removed.

Slice run 24, recorded
----------------------

``signoff run signoff/sgu_slice.toml -j 6 --record`` on slice run 24 (flow commit 0401979), with the
ir row removed from ``signoff/pending``; it took 18 minutes::

    OPEN  electrical   7 of 13 items passed     slew/func/SS: 31 pins over; worst u_banks/hold7310/A 0.528 ns
    PASS  slack        39 of 39 items passed    setup/func/SS +4.6 ps (bin_valid to the station's clock gate),
                                                output_setup/func/SS +4.1 ps (rst_n to rd_ready), hold/func/FF +8.8 ps
    PASS  clocks       10 of 10 items passed    port register skew 46.8 ps at SS (at most 47.15); clock-pin slew 34.3 ps at TT
    PASS  ir           2 of 2 items passed      drop/VDD 0.32829 %, drop/VSS 0.33086 % (at most 0.4)
    PASS  power        59.17 mW at TT on the workload
    SIGNOFF OPEN sgu_slice (not signed off): 27 passed; open: electrical

The 31 pins at SS: two hold buffers' inputs at bank 1's write data (528 and 495 ps, the wires
from their registers routed long), the 11 loads of ``u_writer/wire7904``, nine ``bout_data``
ports, ``scan_out[3]`` and two pins in ``u_shift_high``.

Before and after
----------------

::

    figure                          slice run 23       slice run 24
    slew pins at SS / TT / FF       258 / 100 / 91     31 / 14 / 14
    capacitance pins                1                  0
    setup at SS (func)              +5.5 ps            +4.6 ps
    output setup at SS              +6.3 ps            +4.1 ps
    hold at FF                      +8.7 ps            +8.8 ps
    port register skew at SS        35.3 ps            46.8 ps
    VSS / VDD drop                  0.40686 / 0.344 %  0.33086 / 0.32829 %
    cell area                       4,729 um2          4,815 um2
    power at TT                     58.9 mW            59.2 mW
    verdict                         OPEN, 26 passed    OPEN, 27 passed (electrical only)

The cost shows at the top: the chain end ``scan_out[3]`` now leaves through two of the new
repeaters, and the slice's clock-to-scan_out[3] arc grew by about 90 ps, which the top's
functional timing of its scan outputs does not absorb (``runs/top-14-slice-24-views.rst``).
