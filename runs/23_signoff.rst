Runs 22 and 23: the routed repair again, then the last-fix stage
================================================================

Both runs went on in run 20's clone and build folder from run 20's detailed
routing database, which had repeated run 19's exactly; synthesis to
detailed routing were not run again, since their inputs are unchanged.
Neither is a clean-checkout run.

- Run 22: ``make signoff`` under commit c261e4d (12 threads for the routed
  repair stage). The stage applies the platform's excluded cells as
  dont-use, the fix for run 21's grid fault.
- Run 23: ``make signoff`` under commit 906d753, which adds the last-fix
  stage (``flow/route_fix.tcl``, review row R44) after the routed repair
  and ECO guides (E11). The repair stage's inputs were unchanged, so its
  database from run 22 was kept as ``5_2_route_rep.odb`` (copied by hand
  into the name that the new Makefile gives it) and make went on from the
  new stage. The sign-off was then run again on the same build under
  commit 2a1969e, with the base views of this run committed and the two
  stale pending rows removed (below).

.. image:: 23_routed.png

Run 22: the routed repair stage
-------------------------------

``route_eco.rpt`` repeats run 21's line for line up to the sizing round's
figures (round 3: 39 nets over a limit, 25 drivers made stronger, 2 held
drivers buffered, 8 long wires repeated, 4 left; 10 cells added, 26
resized, 76 nets routed again, 14 diodes, no antenna net left), now with
the platform's excluded cells out of the setup repair's reach. Run 22's base sign-off ended SIGNOFF
FAIL with 28 checks passing: grid (0 pins or shapes cut off on either
rail) and ir (0.41%) pass again; rebuilt failed on the old committed
views, and electrical stayed open on two slew pins at ss,
``u_line_delay.macro[2]`` ``addr1[6]`` (1.097 ns) and ``addr1[5]``
(0.961 ns), none at tt, and the same four SRAM read pins over their load
(worst ``dout1[10]`` of ``u_line_delay.macro[2]``, 74.7 fF against
27.6 fF). The make was stopped after the base's scan shift (the project's
other scripts and the ECO revision were not run on run 22).

The two address nets run 1,370 um from buf_8 placement buffers in the band
down the channel east of the macro to pins on its bottom face, 450 um away
in a straight line. The four read nets are 268 to 347 um of wire for hops
of 35 to 60 um: their global guides run along the strip above the macro
to its edge, up the channel and back (review row R44).

Run 23: the last-fix stage
--------------------------

From ``route_fix.rpt`` (12 threads, 23 minutes with its extractions)::

    routed repair: setup 0.090 ns, hold 0.030 ns, 2 pins over the slew limit, 4 over the capacitance limit
    round fix: 6 nets over a limit, 2 drivers made stronger, 0 held drivers buffered, 0 long wires repeated, 4 left
    net14952: sky130_fd_sc_hd__buf_16 on place14953 is not enough on the extracted wire, sky130_fd_sc_hd__buf_8 kept and a repeater tried
    round fix_weak: net14952: repeater at 1570.670 456.826, 528.7 um along its 1373.7 um route
    fix: 1 resized drivers given back for repeaters, 1 repeated
    fix: 1 cells added, 1 resized, 0 moved, 4 nets on them to route again
    fix: 4 read nets, 86 nets on their paths (8 of them read nets too)
    first route: u_line_delay.macro\[2\].delay.p1_rdata\[10\] 347.0 um -> 40.4 um
    first route: u_line_delay.macro\[2\].delay.p1_rdata\[27\] 287.6 um -> 69.8 um
    first route: u_gather.bank3.p1_rdata\[0\] 268.2 um -> 39.5 um
    first route: u_line_delay.macro\[3\].delay.p1_rdata\[0\] 285.5 um -> 58.8 um
    first route: 0 violations left
    second route: 0 of 82 nets given straighter guides (guides.tcl)
    second route: 82 nets, 0 violations left; 0 came back more than half as long again
    route_fix, antenna pass 1: 4 nets over the ratio
    route_fix, antenna pass 2: 0 nets over the ratio
    fix: 5 diodes added, 0 antenna nets left
    after the fixes: setup 0.126 ns, hold 0.030 ns, 0 pins over the slew limit, 0 over the capacitance limit

The eight other SRAM read nets on the four paths came back within 3 um of
their lengths. The stage's own figures are on the kit's extraction, which
read the same values as sign-off on run 22's misses (1.097 and 0.961 ns,
74.7 fF).

Sign-off of the base
--------------------

``signoff run signoff/rmf.toml --record`` (from ``make signoff``) ended
SIGNOFF FAIL with 28 checks passing. It failed only on files of the
checkout: rebuilt (the committed views were run 20's) and electrical, whose
every figure passed but whose two pending rows (the slew and load misses of
runs 20 to 22) now had nothing under them. Figures:

==============  ======  ====================================================
Check           Result  Figure
==============  ======  ====================================================
slack           pass    setup +0.289 ns at ss, +2.658 at tt, +3.605 at ff;
                        hold +0.254 ns at ss, +0.067 at tt, +0.030 at ff
clocks          pass    port skew 0.449 ns at ss (clk_core); clock-pin
                        slew 127 ps at tt, no pin over 150 ps
electrical      pass    no pin over the slew, load or fanout limits in
                        either mode at any corner (fails only on the two
                        stale pending rows)
antenna         pass    no net over the ratio
routing, drc,   pass    0 router violations, no short or open; DRC and LVS
lvs                     clean
grid, ir        pass    no supply pin or shape cut off; 0.41% (7.46 mV) on
                        VGND
power           pass    133.9 mW on the sustained workload at tt
==============  ======  ====================================================

Also passed: lock, design, size, structure, bench, equiv, crossings,
placement, coverage, macros, parasitics, corners, constrained, exceptions,
sdc, gatesim, mutants, rtl and goals.

The worst setup path at every corner runs from the gain table's read port
(``u_combiner.gain_table.macro/dout1[13]``) to
``u_combiner.gain_capture[13]``. The worst hold paths:
``u_gather.protect_tap[12]`` to ``u_gather.fill.queue_data[77]`` (SCD) at
ss (+0.254 ns), ``u_gather.next_sum_p[5]`` to
``u_gather.map_range_step[5]`` (SCD) at tt (+0.067 ns) and
``u_gather.start_line_tap[6]`` to ``u_gather.line_p[10]`` at ff
(+0.030 ns).

Clock insertion delay (mean arrival over the port registers, from the
sign-off's port skew items):

=========  ===============  ===============  ===============
Clock      ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
=========  ===============  ===============  ===============
clk_core   5.600 ns         3.122 ns         2.065 ns
clk_reg    2.332 ns         1.336 ns         0.888 ns
=========  ===============  ===============  ===============

The figures: 68,999 placed cells with the taps, 543,711 um2 of cells,
3,411,042 um of wire and 484,708 vias.

Sign-off rerun
--------------

With the base views of this run committed in ``views/base`` and the two
stale rows removed from ``signoff/pending`` (commit 2a1969e), ``signoff run
signoff/rmf.toml -j 6 --out build/signoff-rerun --record`` was run again on
this run's build::

    SIGNOFF PASS rmf: 30 passed; not applicable: frozen, levels, faults, record

rebuilt passes (all nine committed views equal the fresh ones) and every
figure above repeats. This is the first SIGNOFF PASS of the base. It is on
a resumed build, not on a ``make signoff`` from a clean checkout.

Project scripts
---------------

On the final database the scan shift passes every chain (836/837/836/836/
836/837/836 and 87 flops, 3,668 cycles at 40 ns), the four-state check
passes and the ``DOPPLER_REFS`` 3, 6 and 8 benches pass (119 s). The floorplan check fails one item, utilization: 48.1% of the
1,171,784 um2 left by macros and halos against 46 +- 2%, as in runs 19 and
20. Its ECO site item passes: 34.7% dense, with every sample register and
select gate inside, since the routed repair now holds the site's members.
Every other item passes.

``make clock-latency`` on the sign-off parasitics, ``clk_core`` at ss, in ns
(minimum, mean, maximum over 5,854 registers)::

    trunk from the west pin         3.711  4.413  6.228
    clock gate                      0.000  0.283  0.435
    buffers below the gate          0.000  1.181  2.653
    leaf wire                       0.000  0.002  0.020
    register clock pin              4.694  5.880  7.128
    behind a clock gate             5.335  5.981  7.128 (5034)
    ungated                         4.694  5.263  6.231 (820)
    SRAM clock pins                 5.189  5.942  6.733 (18)

At tt the register clock pins see 2.642 to 3.948 ns (mean 3.278), at ff
1.757 to 2.588 ns (mean 2.168).

Clip guard ECO on run 23's base
-------------------------------

``make signoff`` went on to the ECO (commit 906d753: one new flop a clock
leaf, review row E9; guides near their pins for the rerouted nets, E11;
no sizing round after the route). From ``eco.rpt``::

    cells added: 131 (8 flops), removed: 97
    placement: 131 new cells, 62 of them in the ECO site, 0 cells moved, new cells at most 46.778 um from their targets
    scan chain lengths: 836/838/838/838/838/838/836/87
    sizing: 40 new and 27 old drivers sized up
    repair: 10 cells added, 46 of the ECO's cells and 0 old cells resized
    placement after repair: 141 new cells, 23 cells moved, 0 of them mirrored
    guides: 37 of 479 nets to route given guides over their pins' box
    route antenna check 1: 21 nets with new violations
    route antenna round 1: 21 diodes added
    route antenna check 2: 0 nets with new violations
    nets rerouted: 483, routing violations: 0 on them, 0 in all
    ECO site: 34.7% dense before, 40.0% after
    cells added: 162 in all, 141 without the 21 antenna diodes (10 of them by repair), removed: 97
    proof of the patched database: 9039 pins, 0 differ
    gather region worst setup slack at ss: 0.958 ns before, 0.588 ns after
    new and changed pins, setup at slow: -0.896 ns
    new and changed pins, hold at fast: 0.039 ns

The eight new flops took eight different leaves. The first route's
violations, iteration by iteration: 5,973, 1,714, 1,615, 297, 65, 51, 51
and 0 (run 24's, which repeats it).

``signoff run signoff/rmf_eco.toml`` was stopped by hand after its slack
and electrical checks, to free the machine for the next ECO run (below),
so clocks, routing, DRC, LVS, the rtl check, power, IR drop, gatesim and
mutants did not run on this revision; whether the one-flop-a-leaf change
cures run 20's clock-pin slew is not measured. Of what ran: lock, design,
size, structure, bench, crossings, antenna, placement, equiv, grid,
parasitics, corners, macros, coverage and frozen (141 cells added, 23
moved) passed. Open:

- setup -0.896 ns at ss on 3 endpoints, ``u_reg_if.core_addr[8]`` to
  ``u_regs.core_rdata[4]`` through the new STATUS read gates, which drive
  long wires between them (``eco_cell_105``, a nand2_1, 127 fF at 2.0 ns
  of slew; ``eco_cell_123``, an a221o_2, 155 fF);
- 347 pins over the slew limit at ss and 43 at tt (571 and 93 in run 20),
  and 8 over their load at ss (18), worst ``eco_cell_123/C1`` at 2.013 ns
  and ``eco_cell_105/Y`` at 127.1 fF against 93.4 fF.

The ECO script then gained one sizing round on the kit's extraction after
its route (``ECO_REPAIR_ROUNDS`` 1, commit a85d2eb).
