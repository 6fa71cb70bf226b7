Run 02: global placement time
=============================

With every register swapped for its scan twin, global placement took 18.5
minutes, against 3.4 before the scan enables were joined, which put CI's
flow far over its 20-minute aim.

The log, with time stamps added to each line, showed the first timing-driven
``repair_design`` standing at one figure for over ten minutes::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     56125

Stack samples of the running process were all in Steiner tree building and
pi-model reduction under ``updateParasitics``, which points at a net with
thousands of pins. ``scan_en`` was such a net: its 6,587 loads hung on the
port, because case analysis holds it constant, so neither port buffering nor
repair touched it, and its wire estimate was built again after every change
to a flop.

The fix builds a buffer tree for ``scan_en`` before global placement, marks it
dont_touch, and builds it again from the placed loads after global
placement (``flow/scan_enable.tcl``).

=========================================  ============  ==========
Step                                       Before        After
=========================================  ============  ==========
``global_placement`` command               1,091 s       165 s
First timing-driven ``repair_design``      over 10 min   86 s
``make ci-flow`` from an empty build       not finished  5 min 39 s
=========================================  ============  ==========

Timing-driven placement stays on in CI. Figures from 8 threads.
