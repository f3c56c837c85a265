Runs
====

Each row is a run that decided something; its record is beside this table. The sign-off row gives
sign-off's own figures (setup at SS, hold at FF), and its DRC column the shorts that its routing
check found. Timing is at SS with
5% derates and 28 ps of setup uncertainty. Flow runs before routing use placement parasitics and
ideal clocks, so hold, overflow and DRC are not measured yet (shown as --). Top run 1 counts its
4,530 taps among its cells; the later top rows leave them out.

=========  =======  =============  ==========  ==========  ======  ==========  =====  ======================================  ===========================
run        level    stage          WNS (ps)    TNS (ps)    hold    overflow    DRC    area                                    record
=========  =======  =============  ==========  ==========  ======  ==========  =====  ======================================  ===========================
slice 1    slice    synthesis      --          --          --      --          --     31,936 cells, 46.3% SLVT                slice-01-synthesis-vt.rst
slice 2    slice    3_5 placed     +15.9       0           --      --          --     30,600 cells, 51.2%                     slice-02-placement.rst
slice 3    slice    3_5 placed     +6.9        0           --      --          --     32,096 cells, 51.0%                     slice-02-placement.rst
slice 4    slice    3_5 placed     +77.9       0           --      --          --     32,023 cells and 2,363 taps, 51.0%      slice-02-placement.rst
slice 5    slice    3_5 placed     +1.0        0           --      --          --     31,984 cells and taps, 4 SLVT           top-02-reset-corridor.rst
slice 6    slice    4_1 tree       --          --          --      --          --     stopped in hold repair (RSZ-0060)       slice-03-clock-tree.rst
slice 7    slice    4_1 tree       +6.9        0           +4.1    --          --     41,097 cells, 8,728 hold buffers        slice-03-clock-tree.rst
slice 8    slice    4_1 tree       +2.0        0           +7.2    --          --     2,025 hold buffers (HB cells)           slice-03-clock-tree.rst
slice 8    slice    5_2 routed     --          --          --      755 edges   79     stopped in DRT iteration 41             slice-03-clock-tree.rst
slice 9    slice    5_1 grt        +5.4        0           +0.8    386 edges   --     banks 0.9 um below the north edge       slice-04-north-clearance.rst
slice 10   slice    5_2 routed     -137.5      -27,297     -90.2   386 edges   0      28 DRT iterations, extracted wires      slice-05-routing.rst
slice 10   slice    5_4 ECO        +6.7        0           -90.2   --          0      80 threshold swaps, wires kept          slice-05-routing.rst
slice 10   slice    sign-off       +6.7        0           -90.2   --          19     19 shorts at the north edge; 57.9 mW    slice-05-routing.rst
slice 11   slice    4_1 tree       -7.9        --          +0.3    --          --     1,330 hold buffers, buffered segments   slice-06-grt-repair.rst
slice 11   slice    5_1 grt        -26.6       -589        -14.0   491 edges   --     repaired on the global routes           slice-06-grt-repair.rst
slice 11   slice    5_2 routed     -74.7       -1,994      -29.0   --          0      29 DRT iterations, extracted wires      slice-06-grt-repair.rst
slice 11   slice    5_4 ECO        +5.6        0           -29.0   --          0      79 threshold swaps, wires kept          slice-06-grt-repair.rst
slice 11   slice    sign-off       +5.6        0           -29.0   --          0      OPEN, 23 passed; 58.3 mW                slice-06-grt-repair.rst
slice 12   slice    5_2 routed     -74.7       -1,994      -29.0   --          0      as run 11, rst_n's ports hold-timed     slice-07-reset-hold.rst
slice 12   slice    sign-off       +5.6        0           -29.0   --          0      OPEN, 24 passed (constrained passes)    slice-07-reset-hold.rst
slice 12   slice    hold ECO       +5.6        0           +10.0   --          1      trial: 217 hold buffers, one left       slice-08-hold-eco.rst
slice 13   slice    4_1 tree       +9.2        0           +1.2    --          --     38,498 cells, placed trunk, 269-292 ps  slice-09-clock-tree.rst
slice 13   slice    5_1 grt        -1.8        -10.6       -4.1    208 edges   --     111 cells added, 277-305 ps at SS       slice-09-clock-tree.rst
slice 13   slice    5_2 routed     --          --          --      --          16.8k  first DRT iteration (18.5k on run 12)   slice-09-clock-tree.rst
slice 14   slice    4_1 tree       +8.5        0           +1.3    --          --     trunk over tiles, 225 BUFx12f pads      slice-10-pins-and-tree.rst
slice 14   slice    5_1 grt        -4.8        -13.4       +3.2    --          --     repaired on the global routes           slice-10-pins-and-tree.rst
slice 14   slice    5_4 ECO        +12.4       0           -5.1    --          0      6 threshold swaps                       slice-10-pins-and-tree.rst
slice 14   slice    sign-off       +12.4       0           -5.1    --          0      FAIL (ir 1.09%), 24 passed; recorded    slice-10-pins-and-tree.rst
slice 15   slice    4_1 tree       +8.5        0           +3.7    --          --     184 BUFx4 pads beside the drivers       slice-10-pins-and-tree.rst
slice 15   slice    5_1 grt        -12.1       -12.3       +1.3    --          --     repaired on the global routes           slice-10-pins-and-tree.rst
slice 15   slice    5_4 ECO        +8.6        0           -10.3   --          0      12 threshold swaps; 9 DRT iterations    slice-10-pins-and-tree.rst
slice 15   slice    sign-off       +8.6        0           -10.3   --          0      FAIL (ir 0.75%), 24 passed; recorded    slice-10-pins-and-tree.rst
slice 15   slice    hold ECO       -26.9       -65.0       +9.3    --          0      trial: slew repair on, 2 attempts       slice-11-hold-eco-routed.rst
slice 16   slice    5_2 routed     --          --          --      --          20.1k  M5 at 2.7 um, stopped in iteration 0    slice-10-pins-and-tree.rst
slice 17   slice    4_1 tree       +8.5        0           +3.3    --          --     bank clock buffers BUFx4 on M5 straps   slice-11-hold-eco-routed.rst
slice 17   slice    5_1 grt        +4.5        0           +4.2    --          --     repaired on the global routes           slice-11-hold-eco-routed.rst
slice 17   slice    5_4 ECO        -0.3        -0.3        -6.4    --          0      20 threshold swaps; 6 DRT iterations    slice-11-hold-eco-routed.rst
slice 17   slice    hold ECO       -0.1        -0.1        +7.9    --          0      328 hold buffers, 2 routing attempts    slice-11-hold-eco-routed.rst
slice 17   slice    sign-off       -0.1        -0.1        +7.9    --          0      OPEN, 24 passed; recorded               slice-11-hold-eco-routed.rst
slice 18   slice    hold ECO       -9.2        -18.2       +8.6    --          0      clock cells kept; sizing on; --only     slice-12-slew-repeaters-straps.rst
slice 19   slice    hold ECO       -491.0      -49,344     +8.2    --          0      slew buffers at load centroids          slice-12-slew-repeaters-straps.rst
slice 20   slice    hold ECO       -309.0      -21,797     +6.4    --          0      as 19, station roots on VSS straps      slice-12-slew-repeaters-straps.rst
slice 21   slice    hold ECO       -168.5      -7,237      +7.5    --          0      slew sizing; long nets rerouted longer  slice-13-slew-sizing-detours.rst
slice 22   slice    hold ECO       -53.4       -1,088      +5.7    --          0      repeater, roots on straps, no sizing    slice-13-slew-sizing-detours.rst
slice 23   slice    hold ECO       +4.6        0           +8.7    --          0      repeater and hold buffers only          slice-13-slew-sizing-detours.rst
slice 23   slice    sign-off       +5.5        0           +8.7    --          0      --only: slack, clocks pass; 258 slew    slice-13-slew-sizing-detours.rst
slice 23   slice    sign-off       +5.5        0           +8.7    --          0      OPEN, 26 passed; recorded               slice-13-slew-sizing-detours.rst
slice 24a  slice    5_1 grt        +5.7        0           +1.0    549 edges   --     slew margin 40%: 641 cells added        slice-14-grt-slew-margin.rst
slice 24b  slice    5_1 grt        -22.8       -40         -0.6    453 edges   --     slew margin 50%: 1,137 cells added      slice-14-grt-slew-margin.rst
slice 24a  slice    hold ECO       -321.0      -463        +7.4    --          0      HB4xp67 on 49 fF wires; 33 slew         slice-14-grt-slew-margin.rst
slice 24c  slice    hold ECO       --          --          --      --          --     slew stage stopped (EST-0104)           slice-14-grt-slew-margin.rst
slice 24   slice    hold ECO       +3.9        0           +8.8    --          0      hold buffers at loads; 31 slew          slice-14-grt-slew-margin.rst
slice 24   slice    sign-off       +4.1        0           +8.8    --          0      OPEN, 27 passed; recorded               slice-14-grt-slew-margin.rst
slice 25a  slice    5_1 grt        -56.4       -500        +5.6    588 edges   --     chain ends at their ports; stopped      slice-15-eco-slew-again.rst
slice 25b  slice    hold ECO       -119.9      -172        +9.0    --          0      ECO slew stage again; 14 slew, dropped  slice-15-eco-slew-again.rst
top 1      top      3_5 placed     -518.2      -4,837      --      --          --     29,811 cells, die 723.65 x 111.57 um    top-01-placement.rst
top 6      top      3_5 placed     -37.8       -257        --      --          --     25,222 cells                            top-02-reset-corridor.rst
top 7      top      3_5 placed     -22.4       -43.1       --      --          --     25,222 cells, 8.4% SLVT                 top-02-reset-corridor.rst
top 8      top      3_5 placed     -19.2       -38.4       --      --          --     scan, 5 chains, trial slice views       top-03-scan-and-tree.rst
top 9      top      4_1 tree       +5.1        0           +6.0    --          --     736 hold buffers, trial slice views     top-03-scan-and-tree.rst
top 10     top      3_5 placed     -11.0       -31.5       --      --          --     views of slice run 10's tree database   top-04-routing.rst
top 10     top      4_1 tree       -4.7        -6.9        +2.1    --          --     trunk of 8, taps padded 0 to 11         top-04-routing.rst
top 10     top      5_1 grt        -142.5      --          -46.1   49 edges    --     tenth derate, allow congestion          top-04-routing.rst
top 11     top      4_1 tree       -38.2       --          -0.9    --          --     views of slice run 11's tree database   top-05-routing.rst
top 11     top      5_1 grt        -105.3      -4,774      -29.1   455 edges   --     repaired on the global routes           top-05-routing.rst
top 11     top      5_2 routed     --          --          --      --          7,683  DRT iteration 2, not converged          top-05-routing.rst
top 12     top      4_1 tree       -30.7       --          -12.4   --          --     26 north rows, corridor kept            top-06-north-strip.rst
top 12     top      5_1 grt        -90.4       -4,625      -2.6    42 edges    --     0 edges over before the repair          top-06-north-strip.rst
top 12     top      5_2 routed     --          --          --      --          20.2k  DRT iteration 0 (20,203), stopped       top-06-north-strip.rst
top 12     top      5_2 routed     --          --          --      --          20.2k  router stopped after iteration 0 (cap)  top-07-first-signoff.rst
top 12     top      5_4 ECO        +5.2        0           -8.6    --          20.2k  147 threshold swaps, wires kept         top-07-first-signoff.rst
top 12     top      sign-off       -714.3      -616,200    -8.0    --          754    FAIL, 9 passed; scan_en, IR 8.89%       top-07-first-signoff.rst
top 13     top      4_1 tree       -32.7       --          -11.7   --          --     chains by gate: 2,687 hold buffers      top-07-first-signoff.rst
top 13     top      5_1 grt        -87.2       -2,679      -14.3   --          --     repaired on the global routes           top-07-first-signoff.rst
top 13     top      5_2 routed     --          --          --      --          11.2k  stopped at half of iteration 0          top-07-first-signoff.rst
top 14     top      4_1 tree       -21.3       --          -0.5    --          --     region at 42%, 2,555 hold buffers       top-07-first-signoff.rst
top 14     top      5_1 grt        -136.9      -17,283     -37.7   --          --     rst_n corridor -120.6 ps                top-07-first-signoff.rst
top 14     top      5_2 routed     --          --          --      --          20.5k  router stopped after iteration 0 (cap)  top-07-first-signoff.rst
top 14     top      5_4 ECO        -25.5       -46         -85.1   --          20.5k  323 threshold swaps, wires kept         top-07-first-signoff.rst
top 14     top      sign-off       -25.5       -46         -85.1   --          743    checks run alone; IR 1.03%              top-07-first-signoff.rst
top 14     top      sign-off       -25.5       -46         -85.1   --          743    OPEN, 21 passed; recorded               top-08-recorded-signoff.rst
top 14     top      5_4 guard      -124.9      -9,480      -34.2   --          20.5k  trial: 58 of 323 swaps undone           top-08-recorded-signoff.rst
top 15     top      3_5 placed     -280.0      -958,374    --      --          --     trial: density 0.40, padding, stopped   top-08-recorded-signoff.rst
top 16     top      3_5 placed     -16.9       -39.3       --      --          --     trial: density 0.50                     top-08-recorded-signoff.rst
top 16     top      5_1 grt        -98.1       -6,636      -40.1   --          --     trial: densest bin 95%, p95 72%         top-08-recorded-signoff.rst
top 16     top      5_2 routed     --          --          --      --          18.8k  trial: iteration 0, 8% fewer            top-08-recorded-signoff.rst
top 17     top      3_5 placed     -18.8       -43.0       --      --          --     store rows, density 0.60                top-10-store-rows.rst
top 17     top      5_1 grt        -113.5      -11,695     -31.0   0 edges     --     83 bins at 65% or more                  top-10-store-rows.rst
top 18     top      3_5 placed     -21.8       -66.5       --      --          --     store rows, density 0.50                top-10-store-rows.rst
top 18     top      5_1 grt        -99.5       -2,853      -10.9   55 edges    --     30 bins at 65% or more, 2,540 hold buf  top-10-store-rows.rst
top 18     top      5_2 routed     --          --          --      --          100    iteration 28, all M6 at bus pins        top-10-store-rows.rst
top 18     top      5_4 ECO        +5.5        0           -7.9    --          100    42 threshold swaps, wires kept          top-10-store-rows.rst
top 18     top      sign-off       +5.5        0           -7.9    --          58     OPEN, 22 passed; recorded               top-10-store-rows.rst
top 19     top      5_1 grt        -88.3       --          -12.5   --          --     trunk of 4 stages, 813 / 130 ps         top-11-route-to-zero.rst
top 19     top      5_2 routed     --          --          --      --          12     stopped at iteration 22, M6 straps      top-11-route-to-zero.rst
top 20     top      4_1 tree       --          --          --      --          --     stopped for the RTL fix                 top-11-route-to-zero.rst
top 21     top      5_1 grt        -102.4      -5,007      -25.7   --          --     RTL fix, straps aligned                 top-11-route-to-zero.rst
top 21     top      5_2 routed     --          --          --      --          0      8 DRT iterations                        top-11-route-to-zero.rst
top 21     top      5_4 ECO        +5.4        0           -16.0   --          0      73 threshold swaps, wires kept          top-11-route-to-zero.rst
top 22     top      5_1 grt        -79.2       -560        -9.8    --          --     trial: gates at their registers, ICGx4  top-11-route-to-zero.rst
top 23     top      4_1 tree       -6.1        -11.7       +7.6    --          --     97 gates moved as ICGx4; routed views   top-12-gates-and-hold-eco.rst
top 23     top      5_1 grt        -94.7       -732        +1.1    --          --     slice pins within 16.5 ps at SS         top-12-gates-and-hold-eco.rst
top 23     top      5_2 routed     --          --          --      --          0      5 DRT iterations, 18 minutes            top-12-gates-and-hold-eco.rst
top 23     top      5_4 ECO        -7.9        -7.9        -2.3    --          0      76 threshold swaps                      top-12-gates-and-hold-eco.rst
top 23     top      hold ECO       +8.1        0           +9.7    --          0      53 resized, 166 hold buffers            top-12-gates-and-hold-eco.rst
top 23     top      sign-off       +8.1        0           +9.7    --          0      OPEN, 26 passed; recorded               top-12-gates-and-hold-eco.rst
top 24     top      hold ECO       +7.8        0           +3.4    --          0      slew stage; 5 clock leaves sized        top-13-slew-and-clock-leaves.rst
top 24     top      sign-off       +7.8        0           +3.4    --          0      FAIL (stale row), 26 passed; recorded   top-13-slew-and-clock-leaves.rst
top 25     top      hold ECO       +8.9        0           +1.1    --          0      5 clock leaves split                    top-13-slew-and-clock-leaves.rst
top 25     top      sign-off       +8.9        0           +1.1    --          0      OPEN, 28 passed; recorded               top-13-slew-and-clock-leaves.rst
top 26     top      hold ECO       +10.6       0           +2.0    --          0      as 25 on slice run 23's views           top-13-slew-and-clock-leaves.rst
top 26     top      sign-off       +10.6       0           +2.0    --          0      OPEN, 28 passed; recorded               top-13-slew-and-clock-leaves.rst
top 27     top      hold ECO       -50.8       -84         +2.0    --          0      as 26 on slice run 24's views           top-14-slice-24-views.rst
top 27     top      sign-off       -52.7       -88         +2.0    --          0      OPEN, 27 passed (slack, levels)         top-14-slice-24-views.rst
top 28t    top      hold ECO       -9.0        -9          +1.0    --          0      trial: pads LVT, RVT; files sized       top-15-clock-pad-trim.rst
top 28t    top      sign-off       -9.0        -9          +1.0    --          0      --only: slew 2 pins, clock slew 72.7    top-15-clock-pad-trim.rst
top 28     top      hold ECO       +2.1        0           +0.9    --          0      7 pads out, 12 file buffers sized       top-15-clock-pad-trim.rst
top 28     top      sign-off       +2.1        0           +0.9    --          0      OPEN, 28 passed (levels); recorded      top-15-clock-pad-trim.rst
slice 26   slice    sign-off       +4.1        0           +8.8    --          0      clean rebuild, equal to slice run 24    top-16-apb-fix-clean-build.rst
top 29     top      5_1 grt        -81.6       -2,720      -8.6    --          --     RTL fee9da1, from synthesis             top-16-apb-fix-clean-build.rst
top 29     top      5_2 routed     --          --          --      --          0      8 DRT iterations, 20 minutes            top-16-apb-fix-clean-build.rst
top 29     top      hold ECO       +7.1        0           -10.6   --          0      5 pads out, 18 file buffers sized       top-16-apb-fix-clean-build.rst
top 29     top      sign-off       +6.9        0           -10.6   --          0      FAIL, 26 passed (before pending rows)   top-16-apb-fix-clean-build.rst
top 29     top      sign-off       +6.9        0           -10.6   --          0      OPEN, 26 passed (slack, ir); recorded   top-16-apb-fix-clean-build.rst
top 30     top      hold ECO       -213.5      -321        -60.9   --          0      trial: hold margin 20 ps; not kept      top-16-apb-fix-clean-build.rst
top 31a    top      5_1 grt        -78.6       -374        -10.0   --          --     file buffers on far rows; node sizing   top-17-error-flag-tree-nodes.rst
top 31a    top      hold ECO       --          --          --      --          --     stopped: 116.5 ps on a file clock net    top-17-error-flag-tree-nodes.rst
top 31t    top      5_1 grt        -76.7       --          -18.4   --          --     trial: far rows, no node sizing         top-17-error-flag-tree-nodes.rst
slice 26   slice    sign-off       +4.1        0           +8.8    --          0      signed off again on the same GDS        top-17-error-flag-tree-nodes.rst
top 31     top      5_1 grt        -76.7       -531        -9.2    --          --     RTL 11d69c9; 10 tree nodes sized        top-17-error-flag-tree-nodes.rst
top 31     top      5_2 routed     --          --          --      --          0      8 DRT iterations, 14 minutes            top-17-error-flag-tree-nodes.rst
top 31     top      hold ECO       +11.9       0           +2.4    --          0      6 pads out, 3 clock nets split          top-17-error-flag-tree-nodes.rst
top 31     top      sign-off       +11.5       0           +2.4    --          0      clock slew 137.7 ps; stopped at DRC     top-17-error-flag-tree-nodes.rst
top 31e2   top      hold ECO       -26.6       -156        +1.7    --          0      trial: series buffer, DRT-1231 restart  top-17-error-flag-tree-nodes.rst
top 31e3   top      hold ECO       --          --          --      --          --     trial: halving and buffer; ended        top-17-error-flag-tree-nodes.rst
top 31     top      sign-off       +11.5       0           +2.4    --          0      OPEN, 27 passed (clocks); recorded      top-17-error-flag-tree-nodes.rst
top 32t    top      4_1 tree       -33.8       --          -14.8   --          --     trial: input hold 25 ps in the tree     top-18-far-register-input-hold.rst
top 32b    top      4_1 tree       --          --          --      --          --     trial: file buffers 20 um from node     top-18-far-register-input-hold.rst
top 32     top      4_1 tree       -21.2       -90         +6.8    --          --     far register on a buffer of its own     top-18-far-register-input-hold.rst
top 32     top      5_1 grt        -85.8       -725        -5.5    --          --     178 cells added by the repair           top-18-far-register-input-hold.rst
top 32     top      5_2 routed     --          --          --      --          0      7 DRT iterations, 18 minutes            top-18-far-register-input-hold.rst
top 32     top      hold ECO       -0.02       -0.02       +9.5    --          0      6 pads out; 210 hold buffers            top-18-far-register-input-hold.rst
top 32     top      sign-off       -0.7        -0.7        +9.5    --          --     slack, clocks, electrical only          top-18-far-register-input-hold.rst
top 32a    top      touch-up       +10.1       0           +9.5    --          0      1 threshold swap                        top-18-far-register-input-hold.rst
top 32a    top      sign-off       +9.4        0           +9.5    --          0      OPEN, 28 passed (levels)                top-18-far-register-input-hold.rst
top 32     top      touch-up       +10.1       0           +9.5    --          0      and 50 slower swaps for hold            top-18-far-register-input-hold.rst
top 32     top      sign-off       +9.4        0           +9.5    --          0      OPEN, 28 passed (levels); recorded      top-18-far-register-input-hold.rst
top 33     top      4_1 tree       -15.4       --          +8.0    --          --     clk clear of the straps; placed again    top-19-clock-pin-clearance.rst
top 33     top      5_1 grt        -82.7       -661        -26.6   --          --     after the global-route repair           top-19-clock-pin-clearance.rst
top 33     top      5_2 routed     --          --          --      --          0      8 DRT iterations, 27 minutes            top-19-clock-pin-clearance.rst
top 33     top      hold ECO       --          --          --      --          --     stopped: signal 11, leftover step       top-19-clock-pin-clearance.rst
top 33     top      hold ECO       -6.5        -6.5        +2.9    --          0      20 delay cells on leftover endpoints    top-19-clock-pin-clearance.rst
top 33a    top      touch-up       -6.7        -43.1       +0.1    --          0      guard on the raised hold; not kept      top-19-clock-pin-clearance.rst
top 33     top      touch-up       +5.2        0           -2.4    --          0      2 faster, 37 slower swaps               top-19-clock-pin-clearance.rst
top 33     top      sign-off       +4.5        0           +7.2    --          0      OPEN, 28 passed (levels); recorded      top-19-clock-pin-clearance.rst
top 34     top      4_1 tree       -15.4       -60         +5.5    --          --     3 tree nodes' far loads regrouped       top-20-clock-tree-groups.rst
top 34     top      5_1 grt        -77.4       -1,009      -0.6    --          --     after the global-route repair           top-20-clock-tree-groups.rst
top 34     top      5_2 routed     --          --          --      --          0      18 minutes                              top-20-clock-tree-groups.rst
top 34     top      hold ECO       -6.4        -35.0       +9.8    --          0      8 pads out; 23 hold buffers             top-20-clock-tree-groups.rst
top 34     top      touch-up       +8.8        0           +9.8    --          0      6 faster, 2 slower swaps                top-20-clock-tree-groups.rst
top 34t    top      sign-off       +8.6        0           +9.8    --          0      routing and drc: one M4 spacing fault   top-20-clock-tree-groups.rst
top 34     top      route repair   --          --          --      --          0      one net routed again, 4 iterations      top-20-clock-tree-groups.rst
top 34     top      sign-off       +8.6        0           +9.8    --          0      OPEN, 28 passed (levels); recorded      top-20-clock-tree-groups.rst
model 1    top      model check    --          --          --      --          --     4 slots                                 model-01-scoreboard.rst
bench 1    both     RTL bench      --          --          --      --          --     12 runs, 6.8 s                          bench-01-workload.rst
bench 2    both     mutants        --          --          --      --          --     top 28 of 30, slice 30 of 30            bench-02-mutants.rst
bench 4    top      RTL bench      --          --          --      --          --     15 runs; APB split fails on 80408f4     bench-04-apb-reset-split.rst
bench 5    top      RTL bench      --          --          --      --          --     16 runs; ready rise after each reset     bench-05-ready-at-reset-release.rst
=========  =======  =============  ==========  ==========  ======  ==========  =====  ======================================  ===========================
