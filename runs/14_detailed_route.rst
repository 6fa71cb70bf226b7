Run 14: supply pins cut back, in detailed routing at the stop
==============================================================

``make signoff`` in a fresh clone of commit 0458fd7 with an empty build
folder. Next to run 13 it has the supply pin shapes cut back with the
straps, leaf buffers moved to sinks that sit across a macro, long clock nets
buffered, a setup margin of 0.4 ns and one antenna round after routing. It
does not have the ECO site's tap margin (commit fa4ee66). The session
stopped it in detailed routing, so nothing after global routing is judged.

Grid and clock tree
-------------------

::

    [INFO FLW-0914] 240 met4 straps and 240 supply pin shapes cut back to the macro halos
    [INFO FLW-0916] pdn_check: 1091 SRAM pin shapes and 37452 supply shapes on met3 and met4 clear
    [INFO FLW-0991] 173 clock leaves split by region, 187 leaf buffers, 41 leaf buffers moved to their sinks
    [INFO RSZ-0048] Inserted 59 buffers in 43 nets.
    [INFO FLW-0993] 47 clock buffers hold the port registers to the mean arrival

Moving the leaf buffers made some port registers early, and 47 delay buffers
brought them back within 0.2 ns, which raised their mean arrival at the tree
to 5.74 ns at ss on placement parasitics (4.83 ns in run 13). The leaf moves
cost the latency that the buffer at the clock pin had saved.

Global routing
--------------

Zero overflow. Setup after repair +0.272 ns against the 0.4 ns margin, hold
+0.050 ns, two nets over the antenna ratio. The band's use across 260 um
cuts is at most 56% of its met1 tracks and 75% of its met3 tracks.

Detailed routing
----------------

The first pass, iterations 0 to 30::

    51,495  32,543  31,076  11,754  5,279  2,676  1,675  1,362  1,175  1,043  550  330  277  250  237  214  214  879  241  186  154  81  78  78  78  78  67  64  32  32  32

At iteration 5 the router's report had no supply marker at the SRAM faces,
against 34 in run 13 at the same iteration, so the supply pins were the cause
of run 13's shorts there.

The router's report after iteration 20 held 154 markers, 120 on met1 and 33
on met2, none on met4, and the pass ended with 32 (28 shorts, 4 spacing),
all on met1, against 52 in run 12 and 61 in run 13. What is left is the
band's congestion rather than the supply wiring.

The antenna round after routing then found 159 nets over the ratio and
added 235 diodes, and the router's second pass started again from about
4,500 violations. It was still running at the stop.

Not run
-------

The end of the router's second pass, GDS, sign-off and the project's own
scripts.
