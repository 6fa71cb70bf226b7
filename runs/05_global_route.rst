Run 05: first global route
==========================

The database of run 04 went to global route with layer adjustments of 0.5,
0.4, 0.2 and 0.1 on met1 to met4, then 0.45, 0.35, 0.1 and 0.1. Neither
converged::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    about 8,400 overflow after 25 extra iterations, still above 8,000 in a second round of 30

The overflow is mostly vertical and lies over the gain table and the
line-delay macros D0, D2 and D3, which block met1 to met4, so it stands for
nets that the 40 um channels beside them cannot take: the gain table's host
read word, the clock leaves of the capture registers now at the macro pins,
and buffered nets between the strips and the band. The move of the capture
and address registers to the pins (run 04) put these nets into the channels,
and the channel report against the plan's nets-per-channel table is the next
step.

The run was stopped. Detailed routing, GDS and the sign-off run have not been
made.
