Run 19: clock leaves and the routed repair stage
=================================================

``make signoff`` in a fresh clone of commit 7b722f7 with an empty build
folder. Next to run 18 it moves the tree builder's dummy loads beside their
drivers, gives registers on branch nets a leaf buffer of their own and
counts far SRAM clock buffers as sinks when leaves are split (review row
R39), and takes the routed repair stage by default (R40). The repair
stage's script was improved while the router ran, and the clone was
brought to commit 511a1d7 before the stage started, so the stage ran the
two-round script of that commit. Nothing before the stage changed between
the two commits. Synthesis to global routing took 39 minutes and detailed
routing 2 hours 4 minutes (12 threads, on a shared machine).

Clock tree
----------

::

    [INFO FLW-0995] 2 registers on branch nets given leaf buffers, 512 dummy loads moved to their drivers
    [INFO FLW-0991] 195 clock leaves split by region, 211 leaf buffers, 33 leaf buffers moved to their sinks
    [INFO FLW-0944] 6 scan chain ends swapped for flops nearer the mean arrival
    [INFO FLW-0992] clk_core: 113 port registers, arrivals 5.461 to 5.748 ns, mean 5.650 ns, 0 leaf nets with early ones
    [INFO FLW-0992] clk_reg: 82 port registers, arrivals 2.292 to 2.719 ns, mean 2.458 ns, 0 leaf nets with early ones

Eight more leaves were split than in run 18 (187), since the far SRAM
clock buffers now count as sinks. The port registers lie within -0.19 and
+0.10 ns of the mean arrival on placement parasitics.

Global routing
--------------

The first route needed all 50 extra iterations and a second round after
the ``clk_reg`` root's non-default rule was dropped, as in runs 17 and 18
(review row R35). The antenna repair with the 30% margin went from 958 nets
to none, and setup after the repair was +0.348 ns against the 0.4 ns margin,
hold +0.051 ns::

    band met1: 1116 tracks between the rows, nets across each 260 um cut 256/449/505/527/595/560/492/582/519/482, at most 53%
    band met3: 558 tracks between the rows, nets across each 260 um cut 156/241/354/443/431/345/418/401/321/284, at most 79%

Detailed routing
----------------

The router's violations by iteration::

    first pass   55,303  34,157  31,128  11,552  4,550  2,316  1,381  745  587
                 402  253  149  82  9  9  9  2  2  2  1  1  0
    second pass  9,478  3,396  3,140  1,304  759  496  288  242  227  209  88
                 85  85  5  5  5  0

The first pass reached zero at its 22nd iteration (run 18 ended its 30 with
one left). The antenna round after it found 181 nets over the ratio and
added 250 diodes, and the second pass routed them to zero. 16 nets were
still over the ratio.

Routed repair stage
-------------------

From ``route_eco.rpt``::

    routed: setup 0.103 ns, hold -0.059 ns, 106 pins over the slew limit, 4 over the capacitance limit
    round 1: 47 cells added, 80 resized, 0 moved, 290 nets to route again (10 of them unchanged but over a limit)
    round 1, antenna pass 1: 23 nets over the ratio
    round 1, antenna pass 2: 2 nets over the ratio
    round 1, antenna pass 3: 0 nets over the ratio
    round 1: 58 diodes added
    after round 1: setup 0.086 ns, hold 0.031 ns, 50 pins over the slew limit, 5 over the capacitance limit
    round 2: 2 cells added, 8 resized, 0 moved, 33 nets to route again (9 of them unchanged but over a limit)
    round 2, antenna pass 1: 1 nets over the ratio
    round 2, antenna pass 4: 1 nets over the ratio
    round 2: 14 diodes added
    antenna nets after the repair: 1

The figures are the flow's own, on the platform's single-corner
extraction. The stage took 65 minutes, and each of its routes converged
(the longest from 2,928 violations to zero in eight iterations). The first
round cleared 15 of the 16 antenna nets and the hold misses, but the slew
count only halved on the flow's extraction: the resizer sees no miss on a
net whose estimated wire is short, however long its routed wire, and
rerouting such a net brings back the same detour. The second round found
little to change. Its antenna passes put three diodes "beside" an SRAM
address pin at the macro's origin, far from the pin, so net20573 stayed
over the ratio (the script now starts them at the pin itself; not yet run).

Sign-off
--------

``signoff run signoff/rmf.toml --record`` on the final database:

==============  ======  ====================================================
Check           Result  Figure
==============  ======  ====================================================
slack           pass    setup +0.280 ns at ss, +2.654 at tt, +3.602 at ff;
                        hold +0.324 ns at ss, +0.123 at tt, +0.049 at ff
clocks          fail    port skew 0.443 ns at ss; clock-pin slew 127 ps at
                        tt, no pin over 150 ps (357 ps on 32 pins in run
                        18), so R39 is closed. It fails only on run 18's
                        pending row for clock-pin slew, now removed.
drc, lvs        pass
routing         pass    0 router violations, 0 of 65,664 nets open
antenna         open    1 net (25 in run 18)
electrical      open    98 pins over 0.75 ns at ss (105 in run 18), worst
                        1.219 ns at ``u_combiner.gain_table.macro/addr1[5]``
                        and the rest under 0.93 ns; four SRAM read pins
                        over their load, worst 78.2 fF
==============  ======  ====================================================

All other checks passed, 26 in all, among them equiv, rtl, bench, gatesim,
mutants, coverage, ir (0.41%) and power (133.9 mW). The verdict was SIGNOFF
FAIL because of the stale row. The worst setup path at every corner runs
from the gain table's read port (``dout1[13]``, falling-edge read) to its
capture register. The worst hold paths are scan paths into ``SCD``:
``u_cfar.rank_3[1][2]`` to ``u_combiner.long_low[4]`` at ss,
``u_gather.start_line_p3[7]`` to ``u_gather.line_p3[8]`` at tt and
``u_regs.core_rdata[18]`` to ``u_regs.coef_word[4].value[25]`` at ff.

Most of the 98 slew pins are antenna diodes on nets that took several
diodes, each pin counted, between 0.75 and 0.93 ns. They follow from the
gap between the flow's extraction and sign-off's slow one, which a larger
repair margin on the routed database cannot close without stalling the
router (review row R40). The placement and global routing repairs' own
slew margin (20%) is the next fix to try.

Project scripts
---------------

On the final database: the scan shift passes every chain (836/837/836/836/
836/837/836 and 87 flops, 3,668 cycles at 40 ns), and the four-state check
passes. The floorplan check passes every item but utilization: 48.1% of the
1,171,784 um2 left by macros and halos against 46 +- 2% (47.7% in run 17),
since the antenna diodes and the routed repair stage's cells and upsizing
add to the routed area. The ECO site is 34.7% dense. ``make clock-latency``
gives the mean arrival at the ``clk_core`` registers as 5.88 ns at ss,
3.28 ns at tt and 2.17 ns at ff (integration notes). The views were built
(``make views``) and are committed in ``views/base``.

Clip guard ECO
--------------

The make went on to ``make signoff-eco`` with the clip guard script of
commit 7b722f7, which is known to fail sign-off (run 17). It was stopped
there to free the machine for the sign-off rerun below, so this run has no
ECO revision.

The script was reworked at the same time, in trials on run 18's final
database (4 threads). The changes, now in ``flow/eco.tcl`` and
``flow/eco_hookup.tcl``, answer the faults of run 17's ECO:

- New gates go to their force-directed targets, and only the gather's new
  flops are pulled into the ECO site (63 of the 131 cells land in it). A
  gate drawn into the site away from its loads had driven up to 3.5 ns of
  slew on the placement estimate.
- A new flop joins a chain only where the clk_core chains stay within two
  flops of each other, at the position with the shortest scan wire.
- Before routing, the ECO's nets are repaired with every other cell and
  net held: drivers that miss slew or load are sized up, then
  ``repair_design`` and ``repair_timing`` (hold margin 0.01 ns) add what
  is still needed.
- Each legalized new cell keeps a free site on either side.

One trial (trial 6) reported::

    cells added: 131 (8 flops), removed: 114
    placement: 131 new cells, 63 of them in the ECO site, 0 cells moved, new cells at most 47.659 um from their targets
    scan chain lengths: 836/838/838/838/838/838/836/87
    sizing: 39 new and 26 old drivers sized up
    repair: 10 cells added (9 buffers, 1 hold), 46 of the ECO's cells and 0 old cells resized
    nets rerouted: 482, routing violations: 0 on them, 0 in all

That is 141 added cells (the goal allows 150) and 22 moved, against 159
added with run 17's placement and plain repair. Its router went from
7,363 violations to zero in 14 iterations, and the script then stopped on
a fault in its report line, since fixed, before it wrote the database. No
trial of the reworked script reached a final database or sign-off in this
session. Two things remain open in it. First, the detailed route stopped
on ``u_regs.coef_word[16].value[11]/RESET_B`` without an access point
(DRT-1231) in every trial on run 18's database, though the pin is far from
the change and its own access points are intact; the same-session retry
that the script makes after clearing that net's wire starts from the
aborted router's state and stalls near 5,200 violations. Trials 6 and 7
went past it only with that flop mirrored in place by hand, which the
script does not do. Second, two old nets that gained new loads stay near
the slew limit on the placement estimate (0.81 and 0.76 ns against 0.75),
since held nets cannot be buffered.

Sign-off rerun
--------------

With run 18's clock-slew row removed from ``signoff/pending`` and the views
committed with their ``[[rebuilt]]`` entries, ``signoff run
signoff/rmf.toml`` was run again on this run's build.
The verdict was SIGNOFF OPEN: 29 checks pass, among them rebuilt (all nine
committed views equal the fresh ones) and clocks, and antenna and electrical
stay open with the figures above.
