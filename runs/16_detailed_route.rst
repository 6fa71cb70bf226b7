Run 16: ECO site held clear, detailed routing slowed by one hot spot
====================================================================

``make signoff`` in a fresh clone of commit 38669a6 with an empty build
folder. Next to run 15 it keeps the ECO site clear with placement blockages
over the free stretches between its members, in place of padding on them
(review rows R32 and E3). The session ended in the router's first pass, so
nothing after detailed routing is judged.

.. image:: 16_global_route.png

The globally routed database (cells only). The ECO site is the sparse box
at the east end of the tile-bank section, under the gain table's west half.

ECO site
--------

Every legalization logged how many other cells it found in the box and
moved out::

    [INFO FLW-0907] ECO site: 99 cells moved out, 163 free stretches blocked (6471 um2)
    [INFO FLW-0907] ECO site: 5 cells moved out, 165 free stretches blocked (6629 um2)
    [INFO FLW-0907] ECO site: 22 cells moved out, 165 free stretches blocked (6629 um2)
    [INFO FLW-0907] ECO site: 2 cells moved out, 165 free stretches blocked (6645 um2)

The first line is the detailed placement (cells that the global placer left
in the box), then the repair after placement, the clock tree and global
routing. ``flow/check_floorplan.tcl`` on the globally routed database::

    PASS eco-site: box x 916.380 to 1036.380, y 612.000 to 699.040 (tile banks end at 1036.380), 34.3% dense, target 35 +- 5; ...

==========================  =========  =========
ECO site density            run 13     run 16
==========================  =========  =========
global routing              not kept   34.3%
final database              44.2%      not reached
==========================  =========  =========

The same check on that database also failed two items that are measured
for the final database: utilization (47.3% against the placed target of
41.6 +- 2) and one read-capture register 73 um from its macro
(``u_line_delay.range_words[88]``, against 40 um).

Clock tree and global routing
-----------------------------

::

    [INFO FLW-0985] clk_core: 55 groups, register arrivals 4.474 to 5.946 ns, target 5.706 ns
    [INFO FLW-0992] clk_core: 99 port registers, arrivals 5.692 to 6.112 ns, mean 5.882 ns, 0 leaf nets with early ones
    [INFO FLW-0993] 44 clock buffers hold the port registers to the mean arrival

The first global route needed 49 of its 50 extra iterations, and the flow's
second route too, before the overflow cleared (review row R35). After the
repair, setup was +0.229 ns against the 0.4 ns margin and hold +0.050 ns,
with one net over the antenna ratio::

    band met1: 1116 tracks between the rows, nets across each 260 um cut 288/440/568/557/585/558/478/561/587/501, at most 53%
    band met3: 558 tracks between the rows, nets across each 260 um cut 170/284/350/440/416/337/415/413/328/268, at most 79%

Detailed routing
----------------

The router's violations by iteration, with 12 threads::

    55,162  36,459  34,085  14,100  7,172  4,644  3,527  2,856  2,575  2,208  1,682  1,497  1,267  1,010  925  916  911  3,082  1,502  1,110  980

Iterations 3 to 12 took 7 to 28 minutes each, much of it with one or two
threads still busy on the last regions (the log's cpu time was as low as 1.3
times the elapsed time), while run 14 had needed 77 minutes for all 30.
Other runs shared the machine for part of that time. The count rose again
at iteration 17, as the router's later iterations widen their rip-up, and
stood at 980 after iteration 20. The fifth
iteration's report shows why: 2,248 of its 4,644 violations lie in one part
of the band, x 2,000 to 2,200 um and y 700 to 900 um, almost all met1 shorts
between the nets of neighbouring cells. About 3,200 cells sit there at 60%
density, a third of them nand2_1, with 0.67 pins per um2. Denser parts of
the band (up to 92% at x 1,600 to 1,900 um) route cleanly, so it is the pin
count of the small gates and not the density that the router cannot serve.
This is review row R36. A trial with one free site beside every nand2_1,
nor2_1 and inv_1 was legalized and then stopped in global routing for time.

Trial database for the ECO and the views
----------------------------------------

To exercise ``flow/eco.tcl`` and the view scripts on the current flow, the
globally routed database was routed again in a separate build folder with
the router stopped after four iterations (14,100 violations, the same
sequence as above) and taken through fill, final report and GDS. That
database is not a sign-off result, and nothing judged on it stands for the
base. What the ECO and the views gave on it is in
``16_clip_guard_trial.rst``.

Not run
-------

The rest of detailed routing, the antenna round after it, GDS, sign-off and
the project's own scripts on the final database.
