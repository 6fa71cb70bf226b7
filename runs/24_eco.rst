Run 24: the clip guard ECO with a sizing round on the kit's extraction
======================================================================

``make signoff-eco`` in run 20's clone and build folder under commit
a85d2eb, on run 23's signed-off base (its base stages were up to date and
did not run again). Next to run 23's ECO it adds one sizing round on the
kit's extraction after the ECO's route (``ECO_REPAIR_ROUNDS`` 1, review row
E10), with the round's rerouted nets given guides near their pins (E11).
Run 23's and run 24's ECOs ran in the same build on 12 threads, beside
other jobs; their placement and first route (5,973, 1,714, 1,615, 297,
65, 51, 51, 0 violations) repeat each other.

The ECO
-------

From ``eco.rpt`` after the first route (the lines before it repeat run
23's)::

    routed, extracted (1): setup -0.896 ns, 347 pins over the slew limit, 8 over the load limit
    round eco_1: 89 nets over a limit, 66 drivers made stronger, 0 held drivers buffered, 0 long wires repeated, 23 left
    repair on the extraction (1): 67 cells resized, 0 added
    guides (1): 9 of 230 nets to route given guides over their pins' box
    repair_1 antenna check 1: 10 nets with new violations
    repair_1 antenna round 1: 10 diodes added
    repair_1 antenna check 2: 2 nets with new violations
    repair_1 antenna round 2: 2 diodes added
    repair_1 antenna check 3: 2 nets with new violations
    nets rerouted: 536, routing violations: 0 on them, 0 in all
    ECO site: 34.7% dense before, 40.7% after
    cells added: 174 in all, 141 without the 33 antenna diodes (10 of them by repair), removed: 97
    proof of the patched database: 9039 pins, 0 differ
    gather region worst setup slack at ss: 0.958 ns before, 0.676 ns after
    new and changed pins, setup at slow: 0.077 ns
    new and changed pins, hold at fast: -0.045 ns

The 23 nets left already had the strongest driver of their kind: sample
registers of the gather, register-file outputs (``host_rdata``,
``doppler_step``, ``cfar_scale``) and new gates; the ECO adds no
repeaters, since its goal allows 150 added cells and it uses 141. The
round's route held at 17 violations through its last iterations and
reached 0 when the nets named were routed again.

Sign-off
--------

``signoff run signoff/rmf_eco.toml --record`` ended SIGNOFF FAIL: 26 checks
pass, antenna fails, slack, clocks and electrical are open. The pending
rows it compared were still run 20's; they are brought to this run
after it.

==============  ======  ====================================================
Check           Result  Figure
==============  ======  ====================================================
slack           open    setup passes (+0.077 ns at ss, -0.896 in run 23);
                        hold -0.045 ns at ff and -0.021 at tt on one
                        endpoint, ``u_regs.clip_open`` (a new flop) to
                        ``u_resampler.sample[4][0]`` SCD, a scan path that
                        the ECO stitched
electrical      open    97 pins over the slew limit at ss and 4 at tt
                        (347 and 43 in run 23), worst ``eco_cell_92/A``
                        1.477 ns; no load miss (8 in run 23)
clocks          open    clock-pin slew 189 ps at tt on 5 pins, worst
                        ``u_gather.s3_map_last`` (a new flop; 179 ps on 9
                        pins in run 20)
antenna         fail    2 nets: net14466 on met3 at
                        ``u_resampler.power[3][13]`` D (ratio 3,631 against
                        2,948) and net17111 on met1 at
                        ``u_gather.bank0_port1_capture[31]`` SCD (960
                        against 400); no pending row covered it
==============  ======  ====================================================

Passed: lock, design, size, structure, bench, crossings, equiv,
parasitics, corners, grid, placement, constrained, sdc, exceptions, frozen
(ports, pins, pin order and outline unchanged), coverage, macros, gatesim,
routing, power (134.2 mW), mutants, rtl, ir, lvs, drc and goals (141 cells
added against 150, 49 moved against 400).

Project scripts on the ECO database: the scan shift passes every chain
(836/838/838/838/838/838/836 and 87 flops, 3,672 cycles at 40 ns), the
four-state check passes, and the floorplan check fails utilization only
(48.2% against 46 +- 2%); the ECO site is 40.7% dense, released to the
clip guard, with no member more than 20 um outside it.

What is left is the ECO's own: hold on its scan stitch, the slew of nets
whose drivers are already the strongest, the clock leaves that gained a
flop, and two antenna nets of its last reroute. Each is a row of
``signoff/pending`` now. No further ECO run was made in this session.
