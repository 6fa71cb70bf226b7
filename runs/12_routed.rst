Run 12: closure fixes, routed and signed off without the repair stage
=====================================================================

Flow of commit 01a57d7 on the frozen RTL of commit 83f6c19, from synthesis in
an empty build folder. It carries the fixes of review rows R25 to R32. The
routed repair stage was tried on its detailed route and then left out, and
the run was finished from the detailed route by hand (fill, final report,
GDS, ``signoff run``).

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

Detailed routing
----------------

30 iterations on 12 threads, beside another run, in 100 minutes::

    54,611  35,422  32,732  12,923  5,752  3,583  2,491  1,871 ... 834 ... 291 ... 68 ... 52

45 of the last 52 markers are met4 shorts and 7 met4 spacing, almost all
just outside the SRAM pin faces (y 457.1 above the south row, 834.6 below the
gain table, 1,254.5 above the north row), between a read or address net and
VPWR or VGND. The database's supply wiring has nothing there. The cause,
found after run 13, is the block's supply pins: pdngen makes a met4 pin shape
on every strap, and the straps were cut back but their pin shapes were not,
so the router still saw the full straps.

The routed repair stage
-----------------------

On this database the stage (``flow/route_eco.tcl``) read the routed timing
as -0.065 ns setup and -0.056 ns hold on the flow's constraints, added 288
cells and resized 64, and found 194 antenna nets after routing, for which it
added 225 diodes. Its detailed route then met a pin without access
(DRT-1231) three times, and each restart began from about 52,000 violations,
as long as a full route. It was stopped, and the stage is now taken only
with ``ROUTE_ECO=1``.

Sign-off
--------

``signoff run`` on the database of the detailed route (not recorded):

==============  ======  ====================================================
Check           Result  Figure
==============  ======  ====================================================
slack           open    setup -0.300 ns at ss on 4 endpoints
                        (``u_resampler.power`` to ``u_combiner.long_high``);
                        hold passes
clocks          open    port skew passes; clock-pin slew 479 ps at tt on
                        220 pins (was 854 ps on 252)
electrical      open    122 slew misses at ss (was 1,240), worst 4.26 ns on
                        a clock buffer's input; 4 SRAM outputs over their
                        27.6 fF; scan port buffers pass
antenna         open    198 nets
routing         open    52 markers, 24 shorts (the supply pins above)
lvs             open    2 shorts, supply to gain-table read nets
rtl             open    253 registers (synthesis not yet changed)
==============  ======  ====================================================

Every other check passed.

Not run
-------

The own scripts on this database (run 13 has them). The repair stage was
first tried on run 11's routed database, where its detailed route stopped on
non-orthogonal wires (DRT-1010): extraction in the same session reorders the
wires, and the router cannot read some of the reordered pin jogs back. The
stage now reads a SPEF extracted in a session of its own.
