Run 32: release 1.0, make signoff from a clean checkout
=======================================================

``make signoff`` on a fresh clone of commit e349e90 with an empty build
folder, in one go from 17:44 to 00:15, at the Makefile's thread counts (8,
and 12 for the routing stages and the ECO) on a machine of 15 cores. CI
ran beside it for its first 15 minutes; nothing else ran on the cores.
It built and signed off both revisions: the base, then the clip guard ECO
on the base's final database, each with its views, its recorded sign-off
and the project's own scripts.

Both revisions' final databases are byte-identical to the ones signed off
before (base: runs 23 and 25; clip guard: runs 30 and 31), and so is the
base's detailed route::

    c9eda8597f536c5ad91cf180486b4f27  base/5_2_route_drt.odb
    779669b8435d9d14902c9b655386c140  base/5_route.odb
    8d07cd00f312406cb57eb4477f3f9996  base/6_final.odb
    4bd5f95972ec7cf435b4a846dbf335e8  eco/6_final.odb

The pictures are therefore runs 23's (``23_routed.png``) and 30's
(``30_eco_routed.png``).

Stage times
-----------

==============================  =============  ================================
Stage                           Clock          Note
==============================  =============  ================================
synthesis to clock tree         17:44 - 18:00  CI beside it
global route                    18:00 - 18:18
detailed route, antenna rounds  18:18 - 20:26  detailed_route 76 min, 12 threads
routed repair (route_eco)       20:27 - 21:32  12 threads
last-fix stage (route_fix)      21:33 - 21:59  12 threads
fill, report, views             21:59 - 22:04
sign-off of the base            22:05 - 22:27  DRC 19 min of it
base's project scripts          22:28 - 22:31  scan shift, floorplan check,
                                               four-state, ``DOPPLER_REFS``
                                               3/6/8, clock latency
clip guard ECO                  22:32 - 23:41
its views, sign-off, scripts    23:41 - 00:15
==============================  =============  ================================

The detailed route and its antenna rounds took 128 minutes against 97 in
run 25, for the same result.

Base
----

``signoff run signoff/rmf.toml --record``::

    SIGNOFF PASS rmf: 30 passed; not applicable: frozen, levels, faults, record

All 90 recorded figures equal run 25's but the RTL simulation's run time
(6.8 s against 5.9 s), and ``runs/signoff.csv`` did not change: setup
+0.289 ns at ss, hold +0.030 ns at ff, port skew 0.449 ns at ss, clock-pin
slew 127 ps at tt, IR drop 0.41% (7.46 mV), power 133.9 mW, 56,413 cells
after synthesis and 68,999 placed (543,711 um2), 0 router violations, DRC
and LVS clean, 99.1% of lines and 97.7% of branches, 30 of 30 and 20 of 20
mutants killed. The committed views in ``views/base`` passed ``rebuilt``.

Project scripts on the base:

- Scan shift: every chain passes (836/837/836/836/836/837/836 and 87
  flops, 3,668 cycles at 40 ns).
- Floorplan check: fails utilization only, 48.1% of the 1,171,784 um2 left
  by macros and halos (563,758 um2 of cells and taps) against 46 +- 2%.
- Four-state: passes.
- ``DOPPLER_REFS`` 3, 6 and 8: every bench case passes (141 s).
- Clock latency: mean at the register clock pins 5.880 ns at ss, 3.278 at
  tt and 2.168 at ff, as in run 25.

Clip guard revision
-------------------

``make eco`` synthesized the patched RTL and ran the clip guard ECO on the
base's final database (22:32 to 23:41, 69 minutes). The summary lines of
its report (``eco.rpt``, those not indented) equal run 30's, among them::

    nets rerouted: 377, routing violations: 0 on them, 0 in all
    cells added: 141 in all, 121 without the 20 antenna diodes (21 of them by repair), removed: 1
    proof of the patched database: 9039 pins, 0 differ
    gather region worst setup slack at ss: 0.958 ns before, 0.598 ns after

``signoff run signoff/rmf_eco.toml --record``::

    SIGNOFF PASS rmf_eco: 31 passed; not applicable: levels, faults, record

All 95 recorded figures equal run 30's but the RTL simulation's run time
(8.8 s against 7.9 s): setup +0.143 ns at ss, hold +0.022 ns at ff, port
skew 0.463 ns at ss, clock-pin slew 127.16 ps at tt, no pin over a slew or
load limit, IR drop 0.41%, power 134.1 mW, 545,095 um2 of cells, 121 cells
added and 29 moved. The committed views in ``views/eco`` passed
``rebuilt`` (9 of 9), and ``frozen`` and ``goals`` passed.

Project scripts on the ECO database:

- Scan shift: FAILED by its time-out (``SCAN FAIL: time-out after 300 s``),
  a miss of this run. The netlist written from the database is identical
  to run 30's, whose simulation passed every chain in 225 s
  (837/838/838/838/838/837/836 and 87 flops, 3,672 cycles). The same
  simulation (``build/scan/sim.vvp`` with the script's arguments, no
  time-out), run alone at 00:16 after the make had ended, passed every
  chain in 310 s. The machine ran slower in this run than in runs 25 and
  30 (detailed route 128 against 97 minutes), and 300 s left no margin.
- Floorplan check: fails utilization only, 48.2% (565,142 um2 of cells and
  taps) against 46 +- 2%; the ECO site item passes at 39.1%, released to
  the clip guard.
- Four-state: passes.

``make signoff`` itself ended with a failure status, from the floorplan
check's utilization item on each revision and the ECO revision's scan
shift time-out.
