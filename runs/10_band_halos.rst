Run 10: 32 um band-face halos, route bounded at 8 iterations
============================================================

Flow scripts of commit cd64086, rebuilt from synthesis.

The outline is now derived from the routed cell area, as the plan's Outline
section describes. The first routed pass holds 539,151 um2 of cells and taps
after repair at global route (run 06), which at 46% needs 1.172 mm2 of free
area, so the band-face halos are 32 um instead of 52 um. The band's placeable
height grows from about 296 um to 336 um (300 um under T), while the routing
room between the two rows stays the same.

Placement and clock tree came out better than run 04, because the repair had
room to work::

    placement (ideal clocks)  clk_core setup +1.615 ns at ss, hold +0.103 ns at ff
    clock tree                clk_core setup +0.221 ns at ss, hold +0.039 ns at ff
                              register arrivals 4.32 to 5.68 ns at ss, 309 hold buffers

With the met1 reserve of run 08 (0.1 and 0.25 in the band) the first router
iteration ended at 60,769 violations, 10,000 fewer than run 09, and the second
fell only to about 46,000. A scratch global route with 0.4 in the band still
reached zero overflow (33 congestion iterations), so the flow now keeps 0.1
and 0.4 more in the band and pocket::

    met1 44.4%, met2 33.8%, met3 37.4%, met4 7.2% used, overflow 0
    total wire length 4.07 m (run 08: 4.46 m)

Global-route repair reached +0.213 ns of setup at ss. Hold repair stopped at
-0.047 ns on one scan data pin (``u_gather.map_q_plus[5]``, SCD) with the
flow's free ``scan_en``, after 2 hold buffers.

The detailed route, bounded at 8 iterations:

===========  ==========
Iteration    Violations
===========  ==========
0            51,517
1            32,197
2            29,777
3            10,831
4            4,064
5            1,983
6            1,251
7            946
8            847
===========  ==========

The route converges once the windows of the later iterations begin (the
whole run took 54 minutes on 12 threads), so the bound of 8 stopped it too
early. It left 847 violations, mostly met1 shorts::

    Viol/Layer        mcon   met1   met2   met3   met4
    Cut Spacing          7      0      0      0      0
    Metal Spacing        0    196     57     48     14
    Min Hole             0      1      0      0      0
    Short                0    410    104      0     10

A lower placement density was tried on the side (``PLACE_DENSITY`` 0.45
instead of 0.55, which fills the empty upper half of the pocket): the cells
spread, but the global route's demand rose from 459,263 to 583,420 and it
ended with 24 overflows, so the density stays at 0.55.

GDS and a whole ``signoff run`` followed on this database, to find the
configuration's faults before the longer route (22 minutes on 3 threads).
It ended SIGNOFF FAIL with no pending list: 21 checks passed, among them
bench, gatesim, equiv, crossings, power, ir (0.27% drop, 4.9 mV) and grid,
and rtl, routing, antenna, drc, lvs, slack, clocks and electrical failed.
Run 11 repeats it on the route of 30 iterations, with the misses listed.
