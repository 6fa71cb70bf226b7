Run 21: driver sizing on the routed database (incomplete)
=========================================================

Run 21 changes the routed repair stage (review rows R42 and R43) and the
clip guard ECO (E9 and E10) on run 20's placement and routing. Its base
reached sign-off in a third start and failed on the power grid's
connectivity, a fault that run 20 did not have: the stage's setup repair
had put in a probe cell that the platform excludes (see below); the ECO
revision was not reached. The latest sign-off without that
fault is run 20's.

``make signoff`` ran in run 20's clone and build folder, brought to commit
f728488. Synthesis to detailed routing were not run again, since their
inputs are unchanged: make went on from run 20's detailed routing database,
which had repeated run 19's exactly (same clock tree report, band use and
router iteration counts). A fresh replay of synthesis to detailed routing
from a clean checkout was started beside it and stopped during placement to
free the cores, so it adds no evidence.

What ran
--------

1. Commit 709ac28, whose repair routes ended at the tenth iteration: the
   stage's first round left 10 violations on 8 nets, and routing them again
   twice left 11, at 10 to 15 minutes a route. Stopped by hand.
2. Commit f728488 (the flow's 30 iterations, one sizing round): the stage ran
   its three rounds in 76 minutes (12 threads) and then stopped on a fault in
   its last lines, before writing its database: an edit had turned the
   release of the ECO site's members into ``unforeach`` (fixed in commit
   90e3733).
3. The stage writes its database before the sizing round, so that round was
   started again from ``5_2_route_eco2.odb`` with the fixed script cut to it,
   outside make. The router aborted twice while it read the guides, on 12
   and then on 8 threads (signal 6 in ``GuideProcessor::genGuides``). The
   same cut script had run through on run 20's final repaired database in
   the trial of review row R42, so the abort comes with this saved database,
   not the round; its cause was not found.
4. ``make signoff`` was started again under 90e3733 at 23:33 and ran the
   whole stage again (12 threads, 71 minutes). Its report repeats step 2's
   line for line, below. The base views of this start were copied into the
   clone's ``views/base`` as soon as ``make views`` had written them, before
   the sign-off compared them; they are not committed, since this base
   failed, and ``views/base`` keeps run 20's.

The routed repair stage
-----------------------

From ``route_eco.rpt`` of step 2 (12 threads)::

    routed: setup -0.044 ns, hold -0.030 ns, 176 pins over the slew limit, 4 over the capacitance limit
    round 1: 28 cells added, 83 resized, 0 moved, 297 nets to route again (35 of them unchanged but over a limit)
    round 1, antenna pass 1: 23 nets over the ratio
    round 1, antenna pass 2: 8 nets over the ratio
    round 1, antenna pass 3: 3 nets over the ratio
    round 1, antenna pass 4: 0 nets over the ratio
    round 1: 69 diodes added
    after round 1: setup 0.054 ns, hold 0.031 ns, 99 pins over the slew limit, 6 over the capacitance limit
    round 2: 2 cells added, 9 resized, 0 moved, 59 nets to route again (35 of them unchanged but over a limit)
    round 2, antenna pass 1: 0 nets over the ratio
    round 2: 0 diodes added
    after round 2: setup 0.050 ns, hold 0.030 ns, 85 pins over the slew limit, 4 over the capacitance limit
    round 3: 39 nets over a limit, 25 drivers made stronger, 2 held drivers buffered, 8 long wires repeated, 4 left
    round 3: 10 cells added, 26 resized, 0 moved, 76 nets to route again (4 of them unchanged but over a limit)
    round 3, antenna pass 1: 9 nets over the ratio
    round 3, antenna pass 2: 2 nets over the ratio
    round 3, antenna pass 3: 0 nets over the ratio
    round 3: 14 diodes added
    antenna nets after the repair: 0

The four nets left are the SRAM read pins over their load (a macro drives
them). With the ECO site's members held, the two repair rounds left 85 slew
pins where run 20's left 63. The eight repeaters went halfway along routes
of 819 to 1,607 um, for example::

    round 3: net17141: repeater at 1575.270 457.161, 871.3 um along its 1386.0 um route
    round 3: net20053: repeater at 1764.790 1252.969, 615.5 um along its 930.1 um route

No extraction follows the sizing round inside the stage; sign-off's
figures below are the first after it. The trial of review row R42 (the same
round on run 20's repaired database, 8 threads) had counted 3 slew pins at
ss after it, against 63 before.

Sign-off of the base
--------------------

``signoff run signoff/rmf.toml --record`` on the fourth start's final
database ended SIGNOFF FAIL: 27 checks pass (DRC among them), grid and ir
fail, electrical is open:

==============  ======  ====================================================
Check           Result  Figure
==============  ======  ====================================================
electrical      open    slew: 2 pins over 0.75 ns at ss (63 in run 20),
                        ``u_line_delay.macro[2]`` ``addr1[6]`` 1.033 ns and
                        ``addr1[5]`` 1.012 ns; none at tt. The same 4 SRAM
                        read pins over their load, worst ``dout1[10]`` of
                        ``u_line_delay.macro[2]`` at 74.7 fF (73.0 in run
                        20) against 27.6 fF
grid            fail    connected: 2,000 pins and shapes cut off on each of
                        VPWR and VGND (the report stops at 2,000), filler
                        and hold-buffer pins at the core's west edge and
                        whole met1 rails among them
ir              error   each rail "not in one piece", from the same cause
slack, clocks   pass    45 of 45 and 16 of 16 items
antenna, drc,   pass
routing, lvs
==============  ======  ====================================================

Also passed: lock, rebuilt (with the views copied as above), design, size,
structure, bench, equiv, crossings, placement, coverage, macros,
parasitics, corners, gatesim, power, mutants, exceptions, constrained, sdc
and rtl.

The grid's own shapes did not change: the router's database and the
repair stage's both hold 21,364 VPWR boxes with 13,122 vias (and 21,478
VGND boxes with 13,191 vias), counted by odb. ``check_power_grid -net VPWR
-dont_require_terminals`` passes on the stage's database saved before the
sizing round and fails on its final one. Comparing the two, the round's
setup repair (``repair_timing``, run since the worst setup slack was under
0.05 ns) had replaced ``wire18263``, a buf_6, with
``sky130_fd_sc_hd__probec_p_8``, a probe cell whose supply pins lie on met3
to met5 and which the platform excludes (``DONT_USE_CELLS``); the stage did
not apply that list. Commit after this record adds ``set_dont_use`` of the
platform's list to the stage. The cause is found by this comparison and the
cell's LEF; a run with the fix has not been made.

The two slew pins left are address pins of ``u_line_delay.macro[2]``;
their nets were not examined before this record was written.
