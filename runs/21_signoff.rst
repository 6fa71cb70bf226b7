Run 21: driver sizing on the routed database (incomplete)
=========================================================

Run 21 changes the routed repair stage (review rows R42 and R43) and the
clip guard ECO (E9 and E10) on run 20's placement and routing. It has not
reached sign-off: this record gives what ran and where it stopped. The
latest sign-off of either revision is still run 20's.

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
4. ``make signoff`` was started again under 90e3733, which runs the whole
   stage again; it had not finished when this record was written.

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

No extraction follows the sizing round inside the stage, and the stage's
database was not written, so run 21 has no figure after that round. The
trial of review row R42 (the same round on run 20's repaired database, 8
threads) counted 3 slew pins at ss after it, against 63 before.

The ECO
-------

Not reached in run 21. A trial of commit 709ac28's ECO script on run 20's
base (4 threads) spread the eight new flops over eight leaves (review row
E9) and read, on the kit's extraction after its route, setup -1.677 ns, 528
slew pins and 18 loads over their limits. Its first sizing round (115
drivers, 4 cells on setup paths) then took over an hour to route, with 40
violations on 14 nets left after each route again, and the trial was
stopped before a second extraction (review row E10).
