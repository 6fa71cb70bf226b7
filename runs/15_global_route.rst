Run 15: global routing stopped after the slew repair
====================================================

``make signoff`` in a fresh clone of commit 7fb8ce3 with an empty build
folder. The flow is run 14's with the ECO site's tap margin, and the run was
meant as the first one to go through in one go.

It stopped in the global routing step. The first global route of
``flow/global_route.tcl`` reached zero overflow only at the 42nd of its 50
extra iterations, and the antenna repair there placed 1,683 diodes and 443
jumpers. The flow's own second route was clean too. The slew repair that
follows took 45 minutes (it reroutes as it goes), and the incremental route
after it stopped::

    [INFO GRT-0012] Found 782 antenna violations.
    [INFO GRT-0015] Inserted 1333 diodes.
    ...
    Took 283 seconds: global_route ... -congestion_iterations 50
    repair_design -verbose -cap_margin 20 -slew_margin 20
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The incremental routes of the stock step are not allowed to leave overflow,
so any repair that adds wire in the band's hot spots can stop the run. The
same flow passed this step in runs 12 to 14. Run 16, which differs only in
how the ECO site is kept clear, passed it too (first route clean after its
extra iterations, incremental routes without error).

Clock tree
----------

The tree step ran as in run 14::

    [INFO FLW-0991] 171 clock leaves split by region, 183 leaf buffers, 35 leaf buffers moved to their sinks
    [INFO FLW-0992] clk_core: 99 port registers, arrivals 5.580 to 6.033 ns, mean 5.754 ns, 0 leaf nets with early ones
    [INFO FLW-0993] 41 clock buffers hold the port registers to the mean arrival

What follows
------------

The global routing margin is small: each of runs 15 and 16 needed 40 or more
of the 50 extra iterations in a first route. The run is kept as a record of
that. Nothing after global routing was run.
