Run 35: both revisions laid out with the slew-aware tree
========================================================

``make signoff`` on a fresh clone of commit 674e633 (the stream mends at RTL
freeze afe2b2c, the ``clk_core`` tree by plan with the trunk branched through
a repeater, a centre, two half and eight spine drivers, and slew targets for
every level), empty build folder, at the Makefile's thread counts (8, and 12
for routing and the ECO). It stopped once in the routed repair stage and was
resumed on the same build after commit 43c5e75. It then built both revisions
to GDS with their views, their recorded sign-offs and the project's own
scripts, and ended with status 2.

==============================  =============  ==========================================
Stage                           Clock          Note
==============================  =============  ==========================================
synthesis to placement          04:44 - 04:52  52,917 cells
clock tree                      04:52 - 04:57  54 gates, 272 clones, 379 stages,
                                               741 leaves, 121 taps
global route                    04:57 - 05:06  no overflow
detailed route                  05:06 - 06:01  0 violations
routed repair (route_eco)       06:01 - 06:16  stopped, DPL-0033 (below)
routed repair, resumed          06:17 - 07:02  three rounds
last-fix stage (route_fix)      07:02 - 07:19  4 pins over the slew limit after it
fill, report, views             07:19 - 07:24
sign-off of the base            07:24 - 07:41  SIGNOFF FAIL: clocks (a pending row
                                               with nothing under it), electrical
                                               (4 pins), rebuilt (views)
base's own scripts              07:41 - 07:48  scan shift, floorplan check, four-state,
                                               ``DOPPLER_REFS`` 3/6/8 pass; clock
                                               latency FAIL
clip guard ECO                  07:48 - 08:31  138 cells added, 59 moved; proof
                                               9,064 pins, 0 differ
its views, sign-off, scripts    08:31 - 08:53  SIGNOFF FAIL: rebuilt (views) and two
                                               goal rows with nothing under them;
                                               frozen with the clock tree passes
==============================  =============  ==========================================

The stop in the routed repair
-----------------------------

The first round's placement check failed::

    [ERROR DPL-0033] Detailed placement failed. Found 1 cells failing placement checks.

The antenna repair of the detailed route had put a diode
(``ANTENNA_3815``) against a ``conb_1`` beside the gain table. The tie
cell's padding holds only where the legalizer places it, and the round
locks every cell that it does not change, so the check found the locked
tie cell closer than its padding. Commit 43c5e75 leaves such a tie cell
free to move in each round (``crowded_ties`` in ``flow/route_lib.tcl``);
on the same database the check then passed, and the run was resumed.

Base
----

27 checks passed, among them slack, clocks (clock-pin slew 114.7 ps at tt,
no pin over), bench (16 of 16), equiv, rtl, crossings, routing, DRC, LVS,
antenna, grid and IR drop. Against release 1.0 (run 25) and run 34:

==============================  ============  ============  =============
Figure                          Release 1.0   Run 34        Run 35
==============================  ============  ============  =============
Setup slack at ss (func)        +0.289 ns     +0.280 ns     +0.291 ns
Hold slack at ff                +0.030 ns     +0.044 ns     +0.053 ns
Port skew, clk_core at ss       0.449 ns                    0.247 ns
Clock-pin slew at tt            127 ps        282 ps        114.7 ps
Pins over 0.75 ns at ss         0             78            4
Cell area (goal 531,000 um2)    543,711 um2   506,936 um2   518,515 um2
Placed cells                    68,999        64,969        64,921
Power (goal 130.0 mW)           133.9 mW      124.4 mW      129.6 mW
  clock network                               11.75 mW      16.89 mW
Static IR drop                  0.41%         0.41%         0.41%
clk_core mean arrival at ss     5.88 ns       3.39 ns       4.38 ns
clk_core window at ss           2.43 ns       1.19 ns       0.88 ns
Router violations, DRC          0, clean      0, clean      0, clean
==============================  ============  ============  =============

The failing items:

* clocks: the pending row ``rmf:clocks:slew/*`` from run 34 had nothing
  under it ("remove the row"), since the clock-pin slew now passes.
* electrical: 4 pins over 0.75 ns at ss, all on one net::

      _78900_/B    0.750    0.798   -0.048 (VIOLATED)
      _78884_/B    0.750    0.798   -0.048 (VIOLATED)
      _78915_/B    0.750    0.797   -0.047 (VIOLATED)
      place15120/X 0.750    0.797   -0.047 (VIOLATED)

  ``place15120`` is a buf_2 placement buffer on a port 0 read address of
  the line delay. The last-fix stage found no pin over the limit before
  its fixes, routed this net again among those on the SRAM read net's
  path (385 um of wire before, 397 um after), and its own extraction read
  the same 0.798 ns afterwards; it reported the pins and went on.
* rebuilt: the committed views were run 34's predecessors (release 1.0).

``make clock-latency`` with the sign-off parasitics::

    trunk from the west pin         3.494  3.705  4.540
    clock gate                      0.000  0.388  0.626
    buffers below the gate          0.000  0.287  0.455
    register clock pin              4.067  4.382  4.842
    behind a clock gate             4.124  4.398  4.842 (5032)
    ungated                         4.067  4.284  4.541 (827)
    SRAM clock pins                 3.965  4.194  4.379 (18)
    clk_core at ss_100C_1v60: mean 4.382 ns (at most 4.0), window 0.877 ns (at most 1.0): FAIL

The script reads late arrivals, with the constraints' 5% derate; sign-off's
mean of early and late arrivals over the same registers is 4.173 ns. The
trunk to the taps' inputs takes about 3.2 ns in six clkbuf_16 stages.
The centre driver (1.68 ns out, 0.58 ns slew) and the two half drivers
(2.50 to 2.58 ns out, 0.46 to 0.53 ns slew) each drive a net of about
1,000 to 1,300 um on the default rule, and take 0.69 to 0.81 ns each. The
slew fix of commit 51876da (the repeater and the half drivers) thus bought
the slew and the window with about 1 ns of mean latency. The scan shift
passes every chain (837 x 7 and 87 flops, in 141 s of the 1,200 s bound),
and the floorplan check passes every item (46.0%; ECO site 35.6%).

Clip guard revision
-------------------

``signoff run signoff/rmf_eco.toml --record`` passed 29 checks, ``frozen``
among them with the clock tree kept (0 changes; every listed exception
matches), and ``make eco-frozen`` passed (9 macros and 42,842 special wires
and vias unchanged). It failed only ``rebuilt`` and the goal rows of
``signoff/pending`` that nothing failed under: 138 cells added (goal 150),
59 moved (goal 400), 520,320 um2, 129.7 mW, setup +0.118 ns at ss, hold
+0.053 ns at ff, no pin over a limit. The gather region's worst setup slack
at ss went from 0.921 to 0.615 ns (the ECO's own extraction). Its scan
shift, floorplan check (46.1%) and four-state simulation passed.

What followed
-------------

Commit 30afe8e gives the last-fix stage one more sizing round on its final
extraction, for nets that its own reroutes and diodes push over a limit;
run 36 resumed this build from that stage. The stale pending rows were
removed and a ``clock-latency`` row added with the figures above.
