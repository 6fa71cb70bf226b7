Run 12: closure fixes through global routing
============================================

Flow of commit 01a57d7 on the frozen RTL of commit 83f6c19, from synthesis in
an empty build folder. It carries the fixes of review rows R25 to R32. This
session stopped it in detailed routing, so only the stages up to global
routing are judged here.

Grid
----

The band and strip straps now end at the macro halos (240 straps cut back),
and each macro face takes its 8 stubs from the nearer rail only (144 stubs).
The new grid check in the floorplan step passed::

    [INFO FLW-0916] pdn_check: 1091 SRAM pin shapes and 37204 supply shapes on met3 and met4 clear

Run on run 11's final database, the same check stops with 206 faults: the
straps in front of the SRAM pins, the N3 stub within spacing of the other
rail, and stubs under the other rail's straps.

Clock tree and long wires
-------------------------

::

    [INFO FLW-0991] 43 clock leaves split by region, 49 leaf buffers
    [INFO FLW-0992] clk_core: 99 port registers, arrivals 5.761 to 6.108 ns, mean 5.847 ns, 0 leaf nets with early ones
    [INFO RSZ-0037] Found 587 long wires.
    [INFO RSZ-0038] Inserted 688 buffers in 625 nets.

The port registers lie within 0.26 ns of their mean on placement parasitics,
so none needed a delay buffer. Run 11 read 0.52 ns at sign-off, so the
margin of the 0.2 ns target is still to be shown on extracted parasitics.

Global routing and antennas
---------------------------

The first attempt ran the antenna repair after the flow's own repairs and
then repaired slew again in the same session. That stopped with EST-0104
(inconsistent parasitics) at the slew repair, twice, also after an
incremental route of the diodes' connections. The diodes are now placed on a
first global route in the stage's pre-hook, and the flow then routes again
and repairs with them in place.

================================  ================================
Step                              Result
================================  ================================
First route, antenna repair       793 nets over the ratio with a 20% margin;
                                  1,847 diodes and 446 jumpers in 5 rounds
Second route                      0 overflow
Slew and timing repair            842 slew misses repaired; setup +0.229 ns
                                  against the 0.2 ns margin, hold +0.038 ns
                                  against 0.05 ns (1 hold buffer)
Flow's antenna repair             442 diodes and 250 jumpers more
Nets still over the ratio         1
================================  ================================

The second route takes a different path for many nets, so the flow's own
repair still found new violations, and those diodes again come after the
slew repair. Final use of the layers (0 overflow on every layer)::

    met1   356310   163888   46.00%
    met2   469881   164779   35.07%
    met3   335722   126343   37.63%
    met4   227676    17646    7.75%

The channels are at 39% to 88% of their tracks, N3 and S4 the fullest
(``channels.rpt``). The band's own met1 and met3 use was not measured.

Not run
-------

Detailed routing, the post-route repair stage, GDS and sign-off. The repair
stage was tried only on run 11's routed database, where it stopped in its
detailed route on non-orthogonal wires (DRT-1010) of nets it had not touched.
