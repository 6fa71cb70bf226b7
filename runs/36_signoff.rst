Run 36: the last-fix stage's sizing round, both revisions signed off
====================================================================

Run 35's build, resumed with ``make signoff`` on a fresh clone of commit
30afe8e at the same path, so that every stage before the last-fix stage kept
its database (the stage sums are unchanged): the last-fix stage ran again
with its new last sizing round, and everything after it followed, the clip
guard ECO included. The sign-offs that ``make signoff`` ran used that
commit's pending rows and views, so they failed only on rows that nothing
failed under and on the views. Both sign-offs were then run again with ``--record`` on a clone of commits
559cc99 (base) and 3b04cb8 (clip guard), which hold this run's views and
pending rows, on the same build folder, and both ended SIGNOFF PASS.

==============================  =============  ==========================================
Stage                           Clock          Note
==============================  =============  ==========================================
last-fix stage (route_fix)      15:19 - 15:39  as run 35 to its last extraction, then one
                                               net resized and routed again
fill, report, views             15:39 - 15:44
sign-off of the base            15:44 - 16:00  failed: two stale pending rows, and the
                                               views (SDC comments 1 ps apart)
base's own scripts              16:00 - 16:06  scan shift, floorplan check, four-state,
                                               ``DOPPLER_REFS`` 3/6/8 pass; clock latency
                                               FAIL
clip guard ECO                  16:06 - 16:47  139 cells added; proof 9,064 pins, 0 differ
its views, sign-off, scripts    16:47 - 17:17  sign-off failed: views and two stale
                                               pending rows; ``make eco-frozen``, scan
                                               shift, floorplan check, four-state pass
final sign-off, base            16:07 - 16:28  SIGNOFF PASS, 30 checks (``-j 4``, beside
                                               the ECO)
final sign-off, clip guard      16:58 - 17:20  SIGNOFF PASS, 31 checks
==============================  =============  ==========================================

The last sizing round
---------------------

The stage repeated run 35 to its final extraction (the same 4 pins over
the limit), then::

    last round: 1 nets over a limit with a cell driver
    round last: 1 nets over a limit, 1 drivers made stronger, 0 held drivers buffered, 0 long wires repeated, 0 left
    last round: 1 cells added, resized or moved, 2 nets routed again, 0 violations left
    last round: 0 diodes added, 0 antenna nets left
    after the last round: setup 0.083 ns, hold 0.031 ns, 0 pins over the slew limit, 0 over the capacitance limit

``place15120`` became a buf_4. Sign-off's electrical check found no pin
over a limit at any corner; the worst slew at ss is 0.737 ns at
``u_combiner.gain_table.macro/addr1[7]``.

Base
----

``signoff run signoff/rmf.toml -j 4 --record`` on commit 559cc99::

    SIGNOFF PASS rmf: 30 passed; not applicable: frozen, levels, faults, record

==============================  ============  ============  =============
Figure                          Release 1.0   Run 35        Run 36
==============================  ============  ============  =============
Setup slack at ss (func)        +0.289 ns     +0.291 ns     +0.291 ns
Hold slack at ff                +0.030 ns     +0.053 ns     +0.053 ns
Port skew, clk_core at ss       0.449 ns      0.247 ns      0.247 ns
Clock-pin slew at tt            127 ps        114.7 ps      114.8 ps
Pins over 0.75 ns at ss         0             4             0
Cell area (goal 531,000 um2)    543,711 um2   518,515 um2   518,517 um2
Power (goal 130.0 mW)           133.9 mW      129.6 mW      129.6 mW
Static IR drop                  0.41%         0.41%         0.41%
clk_core mean at ss (late)      5.88 ns       4.382 ns      4.382 ns
clk_core window at ss           2.43 ns       0.877 ns      0.877 ns
Router violations, DRC, LVS     0, clean      0, clean      0, clean
==============================  ============  ============  =============

The release 1.0 port skew is the largest over both modes; run 35 and 36
give the functional port registers' (the shift mode's over every
``clk_core`` register is 0.438 ns, limit 1.2). The scan shift passed every
chain (837 x 7 and 87 flops, 3,668 cycles at 40 ns), the floorplan check
every item (46.0%, ECO site 35.6%), and ``make clock-latency`` failed as in
run 35 (mean 4.382 ns against 4.0, window 0.877 ns), the tree being
unchanged.

Clip guard revision
-------------------

``signoff run signoff/rmf_eco.toml -j 4 --record`` on commit 3b04cb8::

    SIGNOFF PASS rmf_eco: 31 passed; not applicable: levels, faults, record

The ECO ran on run 36's base database with the same script and patch as in
run 35, and its result differs a little from run 35's, since one cell of the
base changed:

==============================  ============  ============  =============
Figure                          Release 1.0   Run 35        Run 36
==============================  ============  ============  =============
Cells added (goal 150)          121           138           139
Cells moved (goal 400)          29            59            59
Setup slack at ss (func)        +0.143 ns     +0.118 ns     +0.165 ns
Hold slack at ff                +0.022 ns     +0.053 ns     +0.053 ns
Gather region setup at ss       0.958 ->      0.921 ->      0.921 ->
(ECO's extraction)              0.598 ns      0.615 ns      0.604 ns
Clock-pin slew at tt            127 ps        118.4 ps      117.3 ps
Cell area (goal 531,000 um2)    545,095 um2   520,320 um2   520,337 um2
Power (goal 130.0 mW)           134.1 mW      129.7 mW      129.7 mW
==============================  ============  ============  =============

``frozen`` passed with the clock tree kept (ports, pins, pin order, outline
and clock tree: 0 changes; every name under ``except`` matches a change), and
``make eco-frozen`` found the 9 macros and 42,842 special wires and vias of
the base unchanged. ``equiv`` proved all 5,958 registers and 70 outputs of
the ECO netlist equal to the synthesized patched RTL, ``rtl`` proved 6,116 of
6,130 register points against the patched RTL and ran 64 random runs of
20,000 cycles over the rest without a difference, and the ECO's own proof
found 0 of 9,064 pins different. The ECO's chains are
838/838/839/839/840/839/838 and 87 flops (the scan shift passed, 3,680
cycles in 218 s), the floorplan check passed (46.1%), and so did the
four-state simulation.

Not run or not checked
----------------------

* ``make clock-latency`` stops at ss on its failure, so ``make signoff``
  gave no tt or ff split; the script was run by hand on this database at
  tt (mean 2.444 ns, window 0.467 ns) and ff (mean 1.586 ns, window 0.295
  ns) for the integration notes.
* The final sign-offs ran on the same build folder as ``make signoff``,
  not on a new build from an empty folder.
