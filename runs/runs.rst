Runs
====

One row for each flow run that decided something. Slack is in ns: setup at
ss_100C_1v60 and hold at ff_n40C_1v95, both with 5% OCV and the
specification's uncertainties, on placement parasitics where no route exists.
The SRAMs have only a typical timing view, so every figure that crosses a
macro pin is an estimate. Cells count the standard cells without taps.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 10 9 9 9 7 12 14

   * - Run
     - RTL and flow
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - 01
     - ``DOPPLER_REFS`` 6, first flow
     - detailed placement and repair
     - -8.899 (``reg_irq``), clk_core +2.025
     - -8.899
     - +0.104
     - not routed
     - not run
     - 62,130 synthesized, 66,852 placed
     - 0.40 mm2 synthesized, 41.2% used
   * - 02
     - ``DOPPLER_REFS`` 3, synthesis only
     - synthesis
     - not run
     - not run
     - not run
     - not routed
     - not run
     - 57,435 synthesized
     - 0.37 mm2 synthesized
   * - 03
     - commit 64d1a47
     - detailed placement and repair
     - -0.028
     - -0.053
     - +0.102
     - not routed
     - not run
     - 57,092 synthesized, 63,189 placed
     - 0.49 mm2 with taps, 45.6% used

   * - 04
     - commit faff473 (RTL of 83f6c19)
     - clock tree and repair
     - +0.177 (flow SDC without the scan path; 0.000 negative in func)
     - 0.000 in func
     - -0.003
     - not routed
     - not run
     - 64,637 in the placer's count
     - 45.8% used after placement
   * - 05
     - commit faff473
     - global route, stopped
     - not judged
     - not judged
     - not judged
     - about 8,400, not converging
     - not run
     - as run 04
     - as run 04

   * - 06
     - commit faff473 and the next commit's global-route hook
     - global route and repair
     - +0.070
     - 0
     - +0.051
     - 0
     - not run
     - as run 04 plus 158 hold buffers
     - as run 04

   * - 07
     - as run 06
     - detailed route, stopped after 2 iterations
     - not judged
     - not judged
     - not judged
     - 0
     - 77,721 router violations
     - as run 06
     - as run 06

   * - 08
     - commit fbd9ba2, database of run 04
     - global route and repair
     - +0.039
     - 0
     - +0.050
     - 0
     - not run
     - as run 04 plus 157 hold buffers and 2,003 diodes
     - as run 04

   * - 09
     - as run 08
     - detailed route, stopped in the second iteration
     - not judged
     - not judged
     - not judged
     - 0
     - 70,808 router violations after the first iteration
     - as run 08
     - as run 08

   * - 10
     - commit cd64086 (32 um band-face halos), from synthesis
     - detailed route, bounded at 8 iterations, GDS, a trial sign-off run
     - -0.966 (sign-off, one endpoint)
     - -0.966
     - -0.070 (sign-off, tt)
     - 0
     - 847 router violations, 248 DRC markers
     - 56,673 synthesized, 65,443 placed
     - 502,834 um2 of cells without taps and fill, 44.6% of the area left

   * - 11
     - commit feaa858, from run 10's global route, 30 router iterations
     - detailed route, GDS, whole sign-off run (SIGNOFF OPEN)
     - -0.966 (1 endpoint)
     - -0.966
     - -0.071 (tt)
     - 0
     - 47 router violations; sign-off 34 markers, 8 shorts, 29 DRC
     - as run 10
     - as run 10
   * - 12
     - commit 01a57d7 (RTL of 83f6c19), closure fixes
     - routed, signed off without the repair stage
     - -0.300
     - -0.732
     - passes
     - 0
     - 52 router markers, 24 shorts (supply pins)
     - 67,328 with 2,289 diodes and the taps
     - not measured
   * - 13
     - commit 4cfb821, clean checkout, arrays mapped before synthesis
     - routed, signed off without the repair stage
     - passes
     - 0
     - passes
     - 0
     - 61 router markers, 27 shorts (supply pins)
     - 66,733 with the taps
     - 46.5% of the area left by macros and halos
   * - 14
     - commit 0458fd7, clean checkout, supply pins cut back
     - detailed route, stopped at the end of the session
     - +0.272 at global routing (repair margin 0.4)
     - not judged
     - +0.050 at global routing (repair margin 0.05)
     - 0
     - 32 router markers on met1 after 30 iterations; second pass after the antenna round not finished
     - 67,645 with the taps at global routing
     - not measured
   * - 15
     - commit 7fb8ce3, clean checkout
     - global routing, stopped by GRT-0232 after the flow's slew repair
     - not judged
     - not judged
     - not judged
     - 0 after the first route (42 extra iterations); too high after the repair
     - not routed
     - 66,285 with the taps at the repair
     - not measured
   * - 16
     - commit 38669a6, clean checkout, ECO site blockages
     - detailed route, iteration 20 of the first pass when recorded
     - +0.229 at global routing (repair margin 0.4)
     - not judged
     - +0.050 at global routing (repair margin 0.05)
     - 0
     - 980 router violations at iteration 20; half of them at one hot spot in the band at iteration 5
     - 66,880 with the taps at global routing
     - 47.3% of the area left by macros and halos at global routing
   * - 17
     - commit 2e71d62, clean checkout, band-face strips
     - sign-off (SIGNOFF FAIL: port skew; open antenna, drc, electrical, clock slew)
     - +0.278
     - 0
     - +0.017
     - 0 (all 50 extra iterations and a second round)
     - 0 router violations; 14 nwell.2a markers
     - 68,248 with the taps
     - 559,459 um2 of cells and taps, 47.7% of the area left by macros and halos
   * - 17 ECO
     - clip guard ECO on run 17's final database
     - sign-off (SIGNOFF FAIL: antenna, slack, clocks, electrical)
     - -7.049
     - -25.72
     - -0.063
     - 0
     - 0 router violations; DRC clean
     - 131 added (and 48 diodes), 0 moved
     - ECO site 39.4%
   * - 18
     - commit 1c84e56, clean checkout, run 17's fixes (continued with ROUTE_ECO=0 after the detailed route)
     - sign-off (SIGNOFF FAIL only on two stale pending rows; open antenna, electrical, clock slew)
     - +0.188
     - 0
     - +0.023
     - 0 (all 50 extra iterations and a second round)
     - 0 router violations at sign-off; DRC clean
     - 69,508 with the taps
     - 544,317 um2 of cells
   * - 19
     - commit 7b722f7, clean checkout, clock leaves (R39) and the routed repair stage of commit 511a1d7 (R40)
     - sign-off (SIGNOFF FAIL only on run 18's stale clock-slew row; open antenna, electrical)
     - +0.280
     - 0
     - +0.049
     - 0 (all 50 extra iterations and a second round)
     - 0 router violations; DRC clean
     - 68,991 with the taps
     - 543,374 um2 of cells, 48.1% of the area left by macros and halos
   * - 20
     - commit 5be4b81, clean checkout, routed repair on the kit's corner extraction (R41); resumed at the repair stage under e59d168
     - sign-off of both revisions (base: SIGNOFF FAIL on run 19's stale antenna row and views, OPEN on electrical when run again; clip guard ECO: 141 cells added, setup -0.908, slew, loads and clock-pin slew open)
     - +0.285
     - 0
     - +0.031
     - 0 (all 50 extra iterations and a second round)
     - 0 router violations; DRC clean
     - 68,970 with the taps
     - 543,239 um2 of cells, 48.1% of the area left by macros and halos
   * - 21
     - run 20's build from detailed routing, commit 90e3733: sizing round on the routed database (R42, R43), one new flop a leaf (E9)
     - base sign-off after two stopped starts: slew 2 pins at ss (63 in run 20), the same 4 SRAM loads, slack and clocks pass, grid connectivity fails on both rails (an excluded probe cell put in by the stage's setup repair); ECO not reached
     - passes
     - 0
     - passes
     - not run again (run 20's)
     - 0 router violations
     - not counted
     - not counted
   * - 22
     - run 20's build from detailed routing, commit c261e4d: the routed repair stage again, with the platform's excluded cells dont-use
     - base sign-off: SIGNOFF FAIL, 28 checks pass (grid and ir again); slew 2 pins at ss, the same 4 SRAM loads, old views; stopped before the project scripts and the ECO
     - +0.289
     - 0
     - passes
     - not run again (run 20's)
     - 0 router violations
     - not counted
     - not counted
   * - 23
     - run 22's repaired database, commit 906d753: last-fix stage (R44), ECO guides (E11)
     - base sign-off: SIGNOFF FAIL on two stale pending rows and the old views only, every figure passing; run again under 2a1969e with them brought up to date (see the record)
     - +0.289
     - 0
     - +0.030
     - not run again (run 20's)
     - 0 router violations; DRC clean
     - 68,999 with the taps
     - 543,711 um2 of cells
   * - 24
     - run 23's base, commit a85d2eb: the clip guard ECO with one sizing round on the kit's extraction (E10)
     - ECO sign-off: SIGNOFF FAIL, 26 checks pass; setup +0.077 (-0.896 in run 23), antenna 2 nets, hold -0.045 at ff on one scan stitch, slew 97 pins at ss, clock-pin slew 189 ps on 5 pins
     - +0.077 (ECO)
     - 0
     - -0.045 (ECO)
     - not run again
     - 0 router violations; DRC clean (ECO)
     - 141 cells added, 49 moved
     - 544,657 um2 of cells (ECO)
   * - 25
     - clean checkout of commit 590632e, ``make signoff`` in one go (base)
     - base sign-off: SIGNOFF PASS, 30 checks; final database byte-identical to run 23's; ECO revision stopped at its synthesis
     - +0.289
     - 0
     - +0.030
     - see run 20 (not logged)
     - 0 router violations; DRC clean
     - 68,999 with the taps
     - 543,711 um2 of cells
   * - 26
     - run 23's base, draft of commit 928af0e: ECO read bits patched with XOR gates, one sizing round
     - ECO sign-off (not recorded): setup -0.129 at ss on the read path, 22 slew pins at ss, clock-pin slew 208 ps on 6 pins; hold and antenna pass
     - -0.129 (ECO)
     - -0.129
     - +0.028 (ECO)
     - not run again
     - 0 router violations; DRC clean (ECO)
     - 118 cells added, 29 moved
     - 545,044 um2 of cells (ECO)
   * - 27
     - run 23's base, commit 928af0e: patched pins (E12), flops beside their leaf (E13), scan stitch on the leaf (E14), antenna and repeaters (E15), two sizing rounds
     - ECO sign-off (not recorded): SIGNOFF FAIL on three stale pending rows; slack, clocks, antenna pass; 54 slew pins at ss on 3 nets
     - +0.124 (ECO)
     - 0
     - +0.027 (ECO)
     - not run again
     - 0 router violations; DRC clean (ECO)
     - 117 cells added, 29 moved
     - 545,067 um2 of cells (ECO)
   * - 28
     - run 23's base, commit 5074d79: run 27 with the repeater search's fix
     - ECO sign-off (not recorded): slack, clocks, antenna pass; 30 slew pins at ss on the loads of one repeater on a scan enable net
     - +0.132 (ECO)
     - 0
     - +0.026 (ECO)
     - not run again
     - 0 router violations; DRC clean (ECO)
     - 120 cells added, 29 moved
     - 545,109 um2 of cells (ECO)
   * - 29
     - run 23's base, commit cbe1baa: rerouted nets judged against their prior guides, given guides over their pins' box
     - ECO first detailed route: 132 violations (shorts on two address nets with a new far load and on ``host_req``), then 207 and 282; stopped
     - not run
     - not run
     - not run
     - not run again
     - 132 router violations left, stopped
     - not counted
     - not counted
   * - 30
     - run 23's base, the ECO of the commit that records it: nets of 10 pins or more given their prior guides back (E16), the last round judged, three rounds
     - ECO sign-off, recorded: SIGNOFF PASS, 31 checks (views rebuilt among them); scan shift and four-state pass; floorplan check fails utilization (48.2%)
     - +0.143 (ECO)
     - 0
     - +0.022 (ECO)
     - not run again
     - 0 router violations; DRC clean (ECO)
     - 121 cells added (141 with 20 diodes), 29 moved
     - 545,095 um2 of cells (ECO)
   * - 31
     - commit 102dd84 in run 25's clone and build folder: routed repair and last-fix stages again (``flow/route_midpoints.py`` changed), then the ECO
     - GDS of both revisions; no sign-off run
     - see runs 25 and 30
     - see runs 25 and 30
     - see runs 25 and 30
     - not run again
     - base and ECO databases byte-identical to runs 25 and 30
     - as runs 25 and 30
     - as runs 25 and 30
   * - 32
     - release 1.0: ``make signoff`` from a clean checkout of commit e349e90, in one go
     - GDS and SIGNOFF PASS of both revisions (30 and 31 checks); the ECO's scan shift overran its 300 s time-out
     - +0.289 base, +0.143 ECO
     - 0
     - +0.030 base, +0.022 ECO
     - none
     - base and ECO databases byte-identical to runs 25 and 30; 0 router violations, DRC clean
     - as runs 25 and 30
     - as runs 25 and 30

   * - 33
     - tree by plan (commit f05df13) on release 1.0's RTL, from synthesis
     - last-fix stage, stopped by DRT-0206 on the double-width spine nets
     - +0.057 (routed repair's own extraction)
     -
     - +0.031
     - none
     - 0 after detailed route (21 iterations) and routed repair
     - 68,493
     - 518,594 um2 after the routed repair

   * - 34
     - stream mends and tree by plan: ``make signoff`` from a clean checkout of commit ce8c77d
     - GDS of both revisions; SIGNOFF FAIL on clocks (clock-pin slew), electrical (78 clock-net pins) and rebuilt (views) on each; clip guard ECO 142 cells added, proof clean
     - +0.280
     - 0
     - +0.044
     - none
     - 0 router violations, DRC clean
     - 64,969
     - 506,936 um2

   * - 35
     - slew-aware tree (commit 674e633, resumed at 43c5e75 after DPL-0033 in the routed repair)
     - GDS of both revisions; base SIGNOFF FAIL on electrical (4 pins of one net at 0.798 ns) and on a stale pending row and the views; clip guard fails only on the views and stale rows, frozen with the clock tree passes, 138 cells added, 59 moved; clock latency 4.382 ns mean (FAIL)
     - +0.291
     - 0
     - +0.053
     - none
     - 0 router violations, DRC clean
     - 64,921
     - 518,515 um2

   * - 36
     - run 35's build resumed at the last-fix stage (commit 30afe8e: one more sizing round)
     - GDS of both revisions; the last sizing round resized one buffer; base SIGNOFF PASS (30 checks), clip guard SIGNOFF PASS (31 checks: 139 cells added, 59 moved, frozen with the clock tree); clock latency 4.382 ns mean (FAIL, plan target)
     - +0.291
     - 0
     - +0.053
     - none
     - 0 router violations, DRC clean
     - 64,921
     - 518,517 um2

Records: ``01_first_placement.rst``, ``02_global_place_time.rst``,
``03_placed.rst``, ``04_clock_tree.rst``, ``05_global_route.rst``,
``06_global_route.rst``, ``07_detailed_route.rst``, ``08_global_route.rst``,
``09_detailed_route.rst``, ``10_band_halos.rst``, ``11_signoff.rst``,
``12_routed.rst``, ``13_signoff.rst``, ``14_detailed_route.rst``,
``15_global_route.rst``, ``16_detailed_route.rst``,
``16_clip_guard_trial.rst``, ``17_signoff.rst``, ``18_signoff.rst``,
``19_signoff.rst``, ``20_signoff.rst``, ``21_signoff.rst`` and
``23_signoff.rst`` (runs 22 and 23), ``24_eco.rst``,
``25_signoff.rst``, ``27_eco.rst`` (runs 26 to 28), ``30_eco.rst`` (runs
29 and 30), ``31_resumed.rst``, ``32_release.rst``, ``33_clock_tree_trial.rst``,
``34_base_relayout.rst``, ``35_relayout.rst`` and ``36_signoff.rst``.
