Runs 29 and 30: the clip guard ECO's rerouted nets kept near their old routes
=============================================================================

Two runs of ``make eco-layout VARIANT=eco`` in run 20's clone and build
folder, on the base database of runs 23 and 25 (byte-identical), at the
Makefile's 12 threads. Run 29 is commit cbe1baa and was stopped in its first
detailed route; run 30 is the next commit's ECO (the same code as the
commit that records it, comments aside), followed by ``make views
VARIANT=eco`` and ``signoff run signoff/rmf_eco.toml --record`` into folders
of their own, and by the project's scripts on the ECO database. The base's
stages were not run again.

.. image:: 30_eco_routed.png
   :alt: Routed layout of run 30's ECO revision; the ECO site is the small box left of centre in the band

Cause
-----

Run 28's sign-off found 30 pins at ss over the slew limit (0.918 ns
against 0.75), all loads of the repeater that the ECO's second and last
sizing round had put on scan enable net ``scan_enable_1_43``. Read on run
28's databases:

- The new flop ``u_gather.clip_event`` joined that net 6 um from one of its
  41 loads, so the whole net was routed again. Its new global guides ran
  1,973 um where the base's ran 800, and its routed wire 1,835 um (551 of
  them on met4) where the base's ran 936 um on met1 to met3. Its slew at ss
  rose from 0.61 ns (base, sign-off parasitics) to 0.92 ns (the ECO's own
  extraction). ``scan_enable_1_63`` (656 to 1,180 um of guides, 0.53 to
  0.70 ns) and ``scan_enable_1_73`` (869 to 1,387 um, 0.60 to 0.79 ns) did
  the same.
- ``straighten_guides`` (review row E11) passed these nets, since it
  compares a net's guides with three times its pins' half perimeter
  (2,100 um for a net 700 um long), which a long net of many loads never
  reaches.
- The second round's repeater went halfway along the detoured route, 120 um
  south of the loads, and no later round judged its own net.

Fix
---

``flow/eco.tcl`` now keeps each rerouted net's guides before its wire is
removed. After the incremental global route, a net of 10 pins or more whose
pins all lie within 10 gcells of its prior guides gets those guides back
when its new guides run more than 1.3 times its prior guides plus each new
pin's distance to them, and 20 gcells more; each new pin gets a guide to the
nearest prior guide on met1 to met4 and one on its own routing layers. The
routes after the last sizing round are extracted and judged again, and
``ECO_REPAIR_ROUNDS`` is 3, so a third round may repair what the second left
(review row E16).

Run 29 gave every rerouted net that had a prior route the same test, with
guides over its pins' box in place of the prior guides: 66 nets took them,
among them ``core_addr[12]`` and ``core_addr[15]`` (34 and 21 um of guides in
the base, each with a new load 470 um north, 724 um of guides in run 28),
whose boxes lay across the band. The first detailed route left 132
violations (shorts on ``core_addr[12]``, ``core_addr[15]`` and
``host_req``), and routing those nets again held at 207 and then 282; the
run was stopped.

Results (run 30)
----------------

From the ECO's report (``build/flow/reports/sky130hd/rmf/eco/eco.rpt``)::

    guides: of 324 nets to route, 22 given guides over their pins' box for their half perimeter, 6 their prior guides back
    routed, extracted (1): setup -0.187 ns, 157 pins over the slew limit, 3 over the load limit
    round eco_1: 43 nets over a limit, 36 drivers made stronger, 0 held drivers buffered, 7 long wires repeated, 0 left
    routed, extracted (2): setup 0.109 ns, 53 pins over the slew limit, 0 over the load limit
    round eco_2: 5 nets over a limit, 4 drivers made stronger, 0 held drivers buffered, 1 long wires repeated, 0 left
    routed, extracted (3): setup -0.029 ns, 5 pins over the slew limit, 0 over the load limit
    round eco_3: u_regs.clip_closed: repeater at 1375.026 471.580, 291.8 um along its 583.3 um route
    routed, extracted (4): setup -0.051 ns, 0 pins over the slew limit, 0 over the load limit
    after 3 repair rounds: setup -0.051 ns and 0 limit misses left (limits_left.rpt)
    nets rerouted: 377, routing violations: 0 on them, 0 in all
    ECO site: 34.7% dense before, 39.1% after
    cells added: 141 in all, 121 without the 20 antenna diodes (21 of them by repair), removed: 1
    proof of the patched database: 9039 pins, 0 differ
    gather region worst setup slack at ss: 0.958 ns before, 0.598 ns after
    new and changed pins, setup at slow: 0.143 ns
    new and changed pins, hold at fast: 0.239 ns

The ECO counts 377 nets that it routed again; sign-off's frozen check
counts 1,184 rerouted nets on the same database, a difference that was not
traced (the detailed router may move wires of nets beside the ones it
routes). The six nets that took their prior guides back are the five scan enable
nets that the new flops joined and ``gather_samples[1]``. The first
extraction read 157 slew pins (235 in run 28). The ECO's own setup figure
uses the flow's extraction and constraints; sign-off reads +0.143 ns on
the same database (run 28: -0.021 against +0.132). The ECO ran 64 minutes.

Sign-off (``signoff run signoff/rmf_eco.toml``, three runs on the same
database): the first failed only the pending row for electrical, whose
miss was gone; with that row removed the second ended SIGNOFF PASS, 30
checks; the third, with the ECO's committed views listed under
``[[rebuilt]]``, is the recorded one:

.. code-block:: text

    PASS  rebuilt      9 of 9 items passed
    PASS  electrical   20 of 20 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  antenna      1 of 1 items passed
    PASS  frozen       4 of 4 items passed
    PASS  goals        7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    setup/func/ss_100C_1v60  0.14299 ns, u_reg_if.core_addr[10]$_DFFE_PP_/Q to u_regs.core_rdata[4]$_DFFE_PP_/D
    hold/func/ff_n40C_1v95   0.022387 ns, u_gather.start_line_tap[6]$_DFF_P_/Q to u_gather.line_p[10]$_DFFE_PP_/D
    slew/func/tt_025C_1v80   127.16 ps (at most 150); 0 of 5949 pins over
    port_skew/func/ss_100C_1v60/clk_core  0.46311 ns (at most 0.5)
    slew/func/ss_100C_1v60   0 pins over; worst u_combiner.gain_table.macro/addr1[8] 0.7463 ns (at most 0.75)
    cells_added 121 (at most 150), cells_moved 29 (at most 400)
    drop/VGND 0.41467 % (7.46 mV), power 134.1 mW

The project's scripts on the ECO database: scan shift passes through all
eight chains (837/838/838/838/838/837/836 and 87 flops, 3,672 cycles at 40
ns), the four-state check passes, and the floorplan check fails utilization
alone (48.2% against 46 +- 2%; the ECO site item passes at 39.1%, released).

The worst hold path (+0.022 ns at ff, +0.030 ns in the base) lies in the
gather region among the rerouted nets; it passes. The ECO's views equal the
base's in the abstract and pin table; the timing models and scan tables
differ.
