Runs 26 to 28: the clip guard ECO patched at the changed pins
==============================================================

Three runs of ``make eco-layout VARIANT=eco`` in run 20's clone and build
folder, on run 23's signed-off base, at the Makefile's 12 threads beside
other jobs, each followed by ``signoff run signoff/rmf_eco.toml`` into a
folder of its own (not recorded). They test the fixes of review rows E12 to
E15 against run 24's misses. Run 27 is commit 928af0e; run 26 is its draft
with XOR patch gates, the flops left in place on leaves chosen by their
box, and one sizing round; run 28 adds the repeater search's fix to run 27.

Cause
-----

Run 24 copied the reference's whole cone for each of the four changed
pins. The reference synthesis builds the register read multiplexer from
other register groups than the base, so the copies of read bits 0, 1 and 4
put new gates midway between register groups a millimetre apart. Of the 23
nets that run 24 left over the slew limit at their strongest driver, 14
were such nets (``range_step[4]`` 1,250 um, ``cfar_scale[4]`` 1,082 um,
``late_status`` 1,036 um; 156, 655 and 226 um in the base), and the copies
took 131 of the goal's 150 cells, so no repeater was allowed. The clock
slew miss came from ``u_gather.s3_map_last``, which took a leaf whose
registers lay 300 um east of it (that leaf's wire grew from 112 to 744 um),
and the hold miss from a scan stitch onto a flop of another leaf.

Fix
---

Each changed pin now keeps its old net behind one gate (E12). Simulation
finds none of the four functions to be the old one with a single net of
either netlist added, so ABC collapses g = new XOR old from both netlists
and maps it onto the base's own registers; it also proves which of OR, AND
NOT or XOR joins g to the old net. From run 27's ``eco.rpt``::

    patch: u_regs.core_rdata\[4\]$_DFFE_PP_/D = old or difference, 11 new cells of 11 (a copy: 18)
    patch: u_regs.core_rdata\[0\]$_DFFE_PP_/D = old and not difference, 2 new cells of 11 (a copy: 12)
    patch: u_regs.core_rdata\[1\]$_DFFE_PP_/D = old or difference, 0 new cells of 11 (a copy: 14)
    no patch: u_resampler.use_short\[1\]$_DFF_P_/D, a difference of 57 cells against a copy of 1
    cells added: 100 (8 flops), removed: 1

The short-range select keeps its copy, since the clip compare that it
needs is copied for the clip event flop anyway. In a first draft that
counted the compare against the select too, the select took a difference
patch of its own and the ECO added 157 cells; that run was stopped. Before
any edit, ``failing_patches`` proves single-gate patches; fed "old OR old"
for each of the four pins, it refuted all four.

New flops move beside the nearest register of their leaf when they lie
more than 40 um from it (E13), stitch ahead of a flop on their own leaf
(E14), antenna rounds put a diode at every failing pin after the first
(E15), and two sizing rounds run, with repeaters allowed within the goal.

Results
-------

Run 26 (draft, 118 cells added) sign-off: setup -0.129 ns at ss on ``core_addr[10]`` to
``core_rdata[4]`` through the XOR, 22 slew pins at ss, clock-pin slew 208
ps at tt on 6 pins (``s3_map_last``, 120 um from its leaf's registers; that
leaf's wire 838 um), hold and antenna passing.

Run 27, from ``eco.rpt``::

    routed, extracted (1): setup -0.200 ns, 235 pins over the slew limit, 3 over the load limit
    round eco_1: 43 nets over a limit, 37 drivers made stronger, 0 held drivers buffered, 4 long wires repeated, 2 left
    routed, extracted (2): setup -0.034 ns, 74 pins over the slew limit, 0 over the load limit
    round eco_2: 10 nets over a limit, 6 drivers made stronger, 0 held drivers buffered, 1 long wires repeated, 3 left
    nets rerouted: 375, routing violations: 0 on them, 0 in all
    ECO site: 34.7% dense before, 39.3% after
    cells added: 142 in all, 117 without the 25 antenna diodes (17 of them by repair), removed: 1
    proof of the patched database: 9039 pins, 0 differ
    gather region worst setup slack at ss: 0.958 ns before, 0.790 ns after

==================  ===========================  ===========================
Sign-off item       Run 24                       Run 27
==================  ===========================  ===========================
setup at ss         +0.077 ns                    +0.124 ns
hold at ff          -0.045 ns (scan stitch)      +0.027 ns (an old path)
clock-pin slew, tt  189 ps, 5 pins over          127 ps, none over
slew at ss          97 pins, 23 nets left        54 pins on 3 nets
slew at tt          4 pins                       none
antenna             2 nets                       none
cells added, moved  141, 49                      117, 29
==================  ===========================  ===========================

Run 27's sign-off otherwise passes everything that run 24's passed (equiv,
rtl, frozen, goals, routing, DRC, LVS, IR drop, power 134.1 mW); it ends
SIGNOFF FAIL only because the pending rows for slack, clocks and antenna no
longer fail, and open on electrical.

The three slew nets are ``host_req`` (a register of the base that now also
drives the read patch, 1,028 um of wire down to the register interface),
``scan_enable_1_43`` (the scan enable net that ``u_gather.clip_event``
joined) and ``gather_samples[80]``. The repeater search
(``flow/route_midpoints.py``) answered "load off the wire" for each: their
routed wires reach some loads only through a pin's shape, without the pin
in the wire's record (host_req: 38 of 43 points reached from the driver).
The script now joins the points inside each pin's shape when a load is not
reached, and searches again; on run 27's database it then finds a point on
all three. Nets whose loads are all reached, as every repeated net of the
base's stages was (runs 22 and 23 list no such answer), are searched as
before.

Run 28
------

Commit 5074d79 (run 27 with the repeater search's fix). Up to the first
sizing round it repeats run 27 line for line; the rounds then repeated every
net that they could not size away. From ``eco.rpt``::

    round eco_1: 43 nets over a limit, 37 drivers made stronger, 0 held drivers buffered, 6 long wires repeated, 0 left
    routed, extracted (2): setup -0.021 ns, 60 pins over the slew limit, 0 over the load limit
    round eco_2: 7 nets over a limit, 5 drivers made stronger, 0 held drivers buffered, 2 long wires repeated, 0 left
    nets rerouted: 378, routing violations: 0 on them, 0 in all
    ECO site: 34.7% dense before, 39.3% after
    cells added: 145 in all, 120 without the 25 antenna diodes (20 of them by repair), removed: 1
    proof of the patched database: 9039 pins, 0 differ
    gather region worst setup slack at ss: 0.958 ns before, 0.792 ns after
    new and changed pins, setup at slow: 0.132 ns
    new and changed pins, hold at fast: 0.233 ns

.. image:: 28_eco_routed.png

Its sign-off (not recorded) passes slack, clocks and antenna, so their
pending rows go, and stays open on electrical only: 30 pins at ss, all on
the loads of one repeater that the second round put on the scan enable net
``scan_enable_1_43`` (``repeat_eco_2_020585``, a buf_8 halfway along its
689 um route, driving 29 scan enable pins of ``u_resampler`` and
``u_regs`` at up to 0.918 ns against 0.75); no pin at tt or ff. The round
that placed it was the last, so nothing judged its own net. The scan
enable net grew when ``u_gather.clip_event`` joined it (run 27: 0.81 ns on
the same pins without the repeater). The rest of the sign-off passes as in
run 27: setup +0.132 ns at ss (``core_addr[10]`` to ``core_rdata[4]``),
hold +0.026 ns at ff, clock-pin slew 127 ps at tt, 120 cells added against
150, 29 moved against 400, routing, DRC, LVS, IR drop (0.41%), power
(134.1 mW), equiv and rtl. Besides the three stale pending rows, its
``record`` item failed, since the trial was not recorded and its excepted
endpoints (8,780) differ from run 24's recorded 8,784.

The project's scripts on run 28's ECO database: the scan shift passes
every chain (837/838/838/838/838/837/836 and 87 flops, 3,672 cycles at 40
ns), the four-state check passes, and the floorplan check fails
utilization only (48.2%); the ECO site is 39.3% dense, released to the
clip guard.

Commit 429da4b then wrote the proof steps of ``flow/eco_cones.tcl`` once
instead of three times. Run on run 23's base up to the patches, it repeated
run 28's cone plan lines and difference patch sizes, and refuted the four
bad patches again; the whole ECO was not run again on it.

What was not run: none of these runs is a clean-checkout ``make signoff``,
and their sign-offs were not recorded. Run 25's base database, from a clean
checkout, is byte-identical to run 23's, on which these ran.
