Run 34: the base laid out again with the stream mends and the tree by plan
===========================================================================

``make signoff`` on a fresh clone of commit ce8c77d (the three stream mends
at RTL freeze afe2b2c, the ``clk_core`` tree by plan with the trunk on the
default rule, the shift mode that times ``scan_en`` and ``scan_mode``), empty
build folder, at the Makefile's thread counts. It built the base to GDS and
its views and ran ``signoff run signoff/rmf.toml --record``, which ended
SIGNOFF FAIL on three checks. ``make signoff`` runs every item after a
failing one, so the base's own scripts and the clip guard ECO with its
sign-off ran too (until 03:42), and the make ended with status 2. An earlier
version of this record said that they had not run: the make log was read
only up to the base's sign-off then. ``make clock-latency`` and ``make
picture-final`` were also run by hand afterwards on the same build.

=============================  ===========  =========================================
Stage                          Ended        Note
=============================  ===========  =========================================
synthesis                      00:22        52,917 cells
placement                      00:27
clock tree                     00:31        116 clones, 221 stages, 554 leaves; 60 hold buffers
global route                   00:40        no overflow
detailed route                 01:27        18 iterations, 0 violations, 47 min on 12 threads
routed repair (route_eco)      02:02        three rounds, no router violation
last-fix stage (route_fix)     02:06        completed (run 33 stopped here)
fill, report, GDS              02:07
views, sign-off                02:28        SIGNOFF FAIL: clocks, electrical, rebuilt
base's own scripts             02:32        scan shift, floorplan check, four-state,
                                            ``DOPPLER_REFS`` 3/6/8 pass; clock latency FAIL
clip guard ECO                 03:12        452 nets rerouted, 0 violations; proof 0 of
                                            9,064 pins differ
its views, sign-off, scripts   03:42        SIGNOFF FAIL: clocks, electrical, rebuilt
=============================  ===========  =========================================

Sign-off
--------

27 checks passed, among them bench (16 of 16), equiv, rtl, crossings,
slack, routing, DRC, LVS, antenna, grid and IR drop. Figures against
release 1.0 (run 25):

==============================  =================  =================
Figure                          Release 1.0        Run 34
==============================  =================  =================
Setup slack at ss (func)        +0.289 ns          +0.280 ns
Hold slack at ff                +0.030 ns          +0.044 ns
Setup slack at ss (shift)                          +15.298 ns
Cell area (goal 531,000 um2)    543,711 um2        506,936 um2
Placed cells                    68,999             64,969
Power, sustained workload, tt   133.9 mW           124.4 mW
  clock network                                    11.75 mW
  registers                                        16.79 mW
  combinational                                    12.54 mW
  macros (6 mW assumption)      83.3 mW            83.30 mW
Static IR drop                  0.41%              0.41%
clk_core mean arrival at ss     5.88 ns            3.39 ns
clk_core window at ss           2.43 ns            1.19 ns (target 1.0)
Wire length                                        3,194,625 um
Router violations, DRC          0, clean           0, clean
==============================  =================  =================

Both goals that the limits added for this revision (``cell_area_um2``,
``power_mw``) are met. The failing items:

* clocks: clock-pin slew at tt is 282 ps at
  ``u_reg_if.reg_rdata[15]$_DFFE_PN0P_/CLK`` against 150 ps, and 1,653 of the
  5,946 clock pins are over it, in both modes.
* electrical: 78 pins over the 0.75 ns slew limit at ss, the worst at the
  inputs of ``clock_core_leaf_357`` and ``clock_core_leaf_358`` (0.919 ns).
  The routed repair leaves clock nets alone ("driven by a port, a macro or a
  clock, left").
* rebuilt: the committed views in ``views/base`` are release 1.0's, and seven
  of nine differ from this layout's, as expected after a new layout.

``make clock-latency`` on the final database with the sign-off parasitics::

    register clock pin              2.758  3.393  3.952
    behind a clock gate             2.758  3.424  3.952 (5032)
    ungated                         2.833  3.210  3.600 (827)
    SRAM clock pins                 2.846  3.109  3.774 (18)
    clk_core at ss_100C_1v60: mean 3.393 ns (at most 4.0), window 1.194 ns (at most 1.0): FAIL

Base's own scripts: the scan shift passes every chain (837 x 7 and 87 flops,
3,668 cycles at 40 ns, in 232 s of the 1,200 s bound), and the floorplan
check passes every item, utilization 45.0% of the 1,171,784 um2 left by
macros and halos (526,983 um2 of cells and taps).

Clip guard revision
-------------------

``signoff run signoff/rmf_eco.toml --record`` ended ``SIGNOFF FAIL rmf_eco:
28 passed; failed: clocks, electrical, rebuilt``, the same three checks and
causes as the base (clock-pin slew 295 ps at tt). ``frozen`` passed its four
items (ports, pins, pin order, outline): commit ce8c77d's configuration did
not yet keep the clock tree. ``equiv`` passed, and every goal: 508,807 um2,
124.6 mW, 142 cells added (goal 150) and 55 moved (goal 400). Setup +0.127 ns
at ss, hold +0.045 ns at ff. The ECO's scan shift, floorplan check (45.1%)
and four-state simulation passed.

Diagnosis
---------

The tree's levels are sized to a common median delay on placement
estimates, with slew limits of 0.6, 0.45 and 0.3 ns at ss on the spine, the
taps and the leaves (``flow/clock_plan.tcl``). After routing, the leaves and
the stages that drive them carry more wire than the estimates gave, so the
leaf nets' slew at tt exceeds 150 ps on about a third of the clock pins and
some stage nets exceed 0.75 ns at ss, and the window opened from 0.79 ns
(placement estimates, run 33) to 1.19 ns. The worst pin is on the ``clk_reg``
tree, which the builder still makes, so both trees need a slew target at tt
when their cells are sized. The fix is for the next run: size the leaves and
stages against the 150 ps clock-pin slew at tt with a margin for routing,
split leaf clusters whose load a clkbuf_16 cannot carry within it, and give
the ``clk_reg`` builder a slew target.
