Run 31: the current commit's route stages and ECO on run 25's build
====================================================================

Run 25's clone and build folder (a clean checkout of commit 590632e, built
by ``make signoff`` in one go), brought forward to commit 102dd84 with
``git pull``, then ``make gds`` and ``make eco`` at the Makefile's thread
counts (CI ran beside it for its first 14 minutes). It answers whether the current
commit's changes to files that the base's stages read change the base, and
whether the ECO repeats in another clone and build folder. No sign-off was
run on it.

Base
----

Of the base's stage sums, those of the routed repair stage and the last-fix
stage changed, since both read ``flow/route_midpoints.py``, which changed
in commit 5074d79 for nets with a load that the driver's wire does not
reach; the earlier stages were not run again. The two stages, fill and GDS
ran from run 25's detailed route in 84 minutes (14:53 to 16:17), and the
routed repair stage's log lines (``FLW-0961``) equal run 23's. The results are
byte-identical to runs 23 and 25::

    779669b8435d9d14902c9b655386c140  5_route.odb
    8d07cd00f312406cb57eb4477f3f9996  6_final.odb

ECO
---

``make eco`` then synthesized the patched RTL and ran the clip guard ECO on
that base database (16:28 to 17:24). The summary lines of its report
(``eco.rpt``, those not indented) equal run 30's, and its database is
byte-identical to run 30's, made in run 20's clone::

    4bd5f95972ec7cf435b4a846dbf335e8  6_final.odb (run 30 and run 31)

So a clean ``make signoff`` of the current commit should repeat runs 25 and
30; that run has not been made.
