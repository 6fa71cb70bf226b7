Run 20: routed repair on the kit's corner extraction
====================================================

``make signoff`` in a fresh clone of commit 5be4b81 with an empty build
folder. Next to run 19 it changes only the routed repair stage: each corner
is extracted with the kit's own rules (max for the slow corner, min for the
fast one) and the kit's cut resistances, and read by corner (review row
R41). A first start of this run, from commit 62a7856 with a placement slew
margin of 50%, stopped in ``3_4_place_resized`` on signal 11 inside
``repair_design``; the margin went back to 20% and the build folder was
emptied. The second start stopped after detailed routing, since the
Makefile passed an empty rules path to the repair stage's extraction
(RCX-0468). That was fixed in commit e59d168, the clone was brought to it,
and ``make signoff`` was started again on the same build, which went on
from the repair stage. The clone was brought to commit 7bbab36 (ECO
routing changes only) before the ECO stage began.

Synthesis to global routing and detailed routing repeated run 19 exactly:
the same clock tree report, the same band use at global routing and the
same router iteration counts. Detailed routing took 1 hour 42 minutes
(12 threads).

Clock tree
----------

::

    [INFO FLW-0995] 2 registers on branch nets given leaf buffers, 512 dummy loads moved to their drivers
    [INFO FLW-0991] 195 clock leaves split by region, 211 leaf buffers, 33 leaf buffers moved to their sinks
    [INFO FLW-0944] 6 scan chain ends swapped for flops nearer the mean arrival
    [INFO FLW-0992] clk_core: 113 port registers, arrivals 5.461 to 5.748 ns, mean 5.650 ns, 0 leaf nets with early ones
    [INFO FLW-0992] clk_reg: 82 port registers, arrivals 2.292 to 2.719 ns, mean 2.458 ns, 0 leaf nets with early ones

Global routing
--------------

::

    band met1: 1116 tracks between the rows, nets across each 260 um cut 256/449/505/527/595/560/492/582/519/482, at most 53%
    band met3: 558 tracks between the rows, nets across each 260 um cut 156/241/354/443/431/345/418/401/321/284, at most 79%

Detailed routing
----------------

The router's violations by iteration, as in run 19::

    first pass   55,303  34,157  31,128  11,552  4,550  2,316  1,381  745  587
                 402  253  149  82  9  9  9  2  2  2  1  1  0
    second pass  9,478  3,396  3,140  1,304  759  496  288  242  227  209  88
                 85  85  5  5  5  0

Routed repair stage
-------------------

From ``route_eco.rpt``, now on the kit's corner extraction::

    routed: setup -0.044 ns, hold -0.030 ns, 176 pins over the slew limit, 4 over the capacitance limit
    round 1: 27 cells added, 85 resized, 0 moved, 305 nets to route again (35 of them unchanged but over a limit)
    round 1, antenna pass 1: 24 nets over the ratio
    round 1, antenna pass 2: 5 nets over the ratio
    round 1, antenna pass 3: 0 nets over the ratio
    round 1: 65 diodes added
    after round 1: setup 0.057 ns, hold 0.032 ns, 86 pins over the slew limit, 6 over the capacitance limit
    round 2: 2 cells added, 9 resized, 0 moved, 60 nets to route again (34 of them unchanged but over a limit)
    round 2, antenna pass 1: 4 nets over the ratio
    round 2, antenna pass 2: 0 nets over the ratio
    round 2: 6 diodes added
    antenna nets after the repair: 0

On the same routed database the platform's extraction had shown 106 slew
pins (run 19); the kit's max rules with cut resistances show 176. The
stage took 56 minutes with its extractions. The same stage had been run
beforehand on run 19's routed database with 3 threads (trial); it gave the
same report and the same final DEF.

Sign-off
--------

``signoff run signoff/rmf.toml --record`` on the final database:

==============  ======  ====================================================
Check           Result  Figure
==============  ======  ====================================================
slack           pass    setup +0.285 ns at ss, +2.657 at tt, +3.604 at ff;
                        hold +0.253 ns at ss, +0.067 at tt, +0.031 at ff
clocks          pass    port skew 0.452 ns at ss; clock-pin slew 127 ps at
                        tt
drc, lvs        pass
routing         pass    0 router violations
antenna         fail    no net over the ratio (1 in run 19); it fails only
                        on run 19's pending row, now removed
electrical      open    63 pins over 0.75 ns at ss (98 in run 19) and 2 at
                        tt, worst 1.272 ns; four SRAM read pins over their
                        load, worst 73.0 fF against 27.6 fF
rebuilt         fail    the committed views are run 19's: the Liberty
                        models, both SDCs and the scan order file differ
==============  ======  ====================================================

All other checks passed, 27 in all, among them equiv, rtl, bench, gatesim,
mutants, coverage, ir (0.41%, 7.5 mV) and power (133.9 mW). The verdict was
SIGNOFF FAIL on the stale antenna row and the old views.

The worst setup path at every corner runs from the gain table's read port
to ``u_combiner.gain_capture[13]``. The worst hold paths:
``u_gather.protect_tap[12]`` to ``u_gather.fill.queue_data[77]`` at ss
(+0.253 ns), ``u_gather.next_sum_p[5]`` to ``u_gather.map_range_step[5]``
at tt (+0.067 ns) and ``u_gather.start_line_tap[6]`` to
``u_gather.line_p[10]`` at ff (+0.031 ns).

The worst slew pins are the two ends of one net: ``wire20553``, a clkbuf_1
that the repair stage's first round put at the die's north edge, drives
``wire17605`` 340 um away (1.272 ns). The resizer chooses and sizes its
buffers by its own wire estimate, so neither that load nor a routed detour
enters its choice. The other 58 pins at ss, up to 0.996 ns, are the inputs
of placement buffers (18), antenna diodes (18), wire buffers (8), SRAM
address pins (7) and registers on long routed nets. The four SRAM read
pins over their load are the ones of run 19: each net is a 35 um hop from
the pin face to its capture register, and its route runs up to 160 um
along the band above the pin face, whose horizontal tracks are nearly
full.

Project scripts
---------------

On the final database the scan shift passes every chain (836/837/836/836/
836/837/836 and 87 flops, 3,668 cycles at 40 ns), the four-state check
passes, and the ``DOPPLER_REFS`` 3, 6 and 8 benches pass. The floorplan
check fails two items: utilization, 48.1% of the 1,171,784 um2 left by
macros and halos against 46 +- 2% (as in run 19), and the ECO site, since
two gather sample registers (``gather_samples[12]`` and
``gather_samples[6]``) were sized up by the repair stage and legalized more
than 20 um outside the site, which keeps its blockages on the routed
database. The site is 34.0% dense.

Sign-off rerun
--------------

With the antenna row removed from ``signoff/pending``, the slew and load
rows brought to this run's figures and the views of this run committed in
``views/base``, ``signoff run signoff/rmf.toml`` was run again on this
run's build (``build/signoff-rerun``). The verdict was SIGNOFF OPEN: 30
checks pass, among them antenna, rebuilt (all nine committed views equal
the fresh ones) and clocks, and electrical stays open with the figures
above.

Clip guard ECO
--------------

``make signoff`` went on to ``make signoff-eco`` on this base, with the ECO
scripts of commit 7bbab36: a run whose router stops on a pin without access
(DRT-1231) is run again in a new session with that pin's cell mirrored
(review row E8), the ECO's routes end at the tenth iteration, and nets that
the router's report still names are routed again. On this base the first
run routed without DRT-1231, so no cell was mirrored. From ``eco.rpt``::

    cells added: 131 (8 flops), removed: 97
    placement: 131 new cells, 63 of them in the ECO site, 0 cells moved, new cells at most 46.778 um from their targets
    scan chain lengths: 836/838/838/838/838/838/836/87
    sizing: 40 new and 27 old drivers sized up
    repair: 10 cells added, 45 of the ECO's cells and 0 old cells resized
    placement after repair: 141 new cells, 23 cells moved, 0 of them mirrored
    antenna check 1: 23 nets with new violations
    antenna check 2: 3 nets with new violations
    antenna check 3: 0 nets with new violations
    nets rerouted: 478, routing violations: 0 on them, 0 in all
    ECO site: 34.0% dense before, 39.4% after
    cells added: 167 in all, 141 without the 26 antenna diodes (10 of them by repair), removed: 97
    proof of the patched database: 9039 pins, 0 differ
    gather region worst setup slack at ss: 0.894 ns before, 1.552 ns after
    new and changed pins, setup at slow: 1.801 ns
    new and changed pins, hold at fast: -0.083 ns

The router's violations by iteration: first route 6,617 2,018 1,885 399
153 64 50 48 48 0; after the first antenna round 391 116 84 33 25 25 0;
after the second 52 6 1 0. The figures of the gather region and of the new
pins are the script's own, on the platform's extraction.

``signoff run signoff/rmf_eco.toml --record`` ended SIGNOFF FAIL: 26
checks pass, among them equiv (the ECO netlist against the resynthesized
patched RTL), rtl, frozen (141 cells added against the goal's 150, 23
moved against 400), routing, DRC, LVS, IR drop and power (134.2 mW).
Antenna and port skew pass too; they fail only on run 17's pending rows.
Open:

- setup -0.908 ns at ss on 3 endpoints, ``u_reg_if.core_addr[2]`` to
  ``u_regs.core_rdata[4]`` through the new STATUS read logic (-7.049 ns
  on 27 in run 17); hold passes (+0.017 ns at ff);
- 571 pins over the slew limit at ss (93 at tt, 20 at ff) and 18 over
  their load at ss, worst on the net of ``u_gather.gather_samples[79]``, a
  sdfxtp_1 whose Q now also drives a new nand4_1 in the site (212 fF
  against 102.5 fF, 3.07 ns at the new gate): the gather's sample
  registers gained the clip compare's loads, and the script sized old
  drivers on placement estimates only;
- clock-pin slew 179 ps at tt on 9 pins, worst the new flop
  ``u_gather.s3_map_last``.

The scan shift passes every chain of the ECO database
(836/838/838/838/838/838/836 and 87 flops).
The floorplan check on it passes the chains (clk_core spread 2) and fails
utilization (48.1%) and the ECO site's stray members, as on the base; the
site is 39.4% dense, reported and not judged. The four-state check passes.

With run 17's antenna and port-skew rows removed and the ECO rows brought
to these figures, ``signoff run signoff/rmf_eco.toml`` was run again on
this run's build (``build/signoff-eco-rerun``): SIGNOFF OPEN, 28 checks
pass, open slack, clocks (clock-pin slew) and electrical.
