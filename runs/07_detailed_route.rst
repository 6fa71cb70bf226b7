Run 07: first detailed route, stopped
=====================================

Detailed routing started from the database of run 06 (zero overflow) and was
stopped after two of its 64 iterations, because the violations fell too
slowly to close in any reasonable time::

    [INFO DRT-0199]   Number of violations = 99603.    (iteration 0, 13 min)
    [INFO DRT-0199]   Number of violations = 77721.    (iteration 1, 12 min)

Of these, 65,056 and then 55,225 were met1 shorts, and met1 carried 1.54 of
the 3.52 m of wire. The cause is the setting that made run 06 converge: a
reserve of only 0.1 on met1 lets the global router plan nearly all of met1 in
the band, where local density after repair, hold buffers and antenna diodes is
about 60%, and the detailed router then has no room to connect the pins.

The next run keeps zero overflow with more met1 reserve (0.3 or more) by
giving the band room instead: routability-driven placement (the placer's
divergence of runs 03 and 04 is gone with the current RTL), a site or two of
cell padding, or a lower band density. The north strip above D0 and the
channels S4 and N3 are the tightest.

No routed database, GDS or sign-off run came out of this run.
