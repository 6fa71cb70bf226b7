Run 13: clean checkout, routed and signed off without the repair stage
======================================================================

``make signoff`` in a fresh clone of commit 4cfb821 with an empty build
folder. Next to run 12 it has the register arrays mapped before synthesis
(review row R34) and a clock buffer at each clock pin. Synthesis to the end of
detailed routing ran in one go (1 h 30 min, the route 77 minutes on 12
threads beside run 12). The make was then stopped before the routed repair
stage, which run 12 had shown to restart the route from about 52,000
violations, and the run was finished from the detailed route by hand: fill,
final report, GDS, feed points, ``signoff run`` and the project's own scripts.

.. image:: 13_routed.png

Clock tree
----------

The buffer at the pin takes the port registers' mean arrival at the tree from
5.85 ns (run 12) to 4.83 ns at ss on placement parasitics, and they lie
within 0.14 ns of it::

    [INFO FLW-0984] clk_core: 2 loads behind a clock buffer at the pin
    [INFO FLW-0991] 56 clock leaves split by region, 62 leaf buffers
    [INFO FLW-0992] clk_core: 99 port registers, arrivals 4.770 to 4.967 ns, mean 4.829 ns

Detailed routing
----------------

::

    50,295  31,822  30,477  10,853  4,257  1,984  1,207  987  699  573  231
    166  104  90  73  73  65  77  68  68  67  67  63  62  62  78  68  67  67  61  61

The last 61 stay at the SRAM faces, where the block's supply pins still
covered the cut-back straps (found here, fixed in commit 0458fd7).

Sign-off
--------

``signoff run signoff/rmf.toml`` on the routed database (not recorded):

==============  ======  ====================================================
Check           Result  Figure
==============  ======  ====================================================
rtl             pass    with the arrays mapped before synthesis
slack           pass    setup and hold at every corner and mode
clocks          open    port skew passes; clock-pin slew 518 ps at tt on 256
                        pins, the read-capture registers behind leaf buffers
                        on the other side of a macro row
electrical      open    128 slew misses at ss, worst 1.15 ns on an SRAM
                        address pin; one SRAM output at 32.6 fF against
                        27.6 fF; scan port buffers pass
antenna         open    170 nets
routing         open    60 markers, 27 shorts (the supply pins)
lvs             open    2 shorts, the supply to gain-table nets (the same)
==============  ======  ====================================================

All other checks passed: lock, design, size, structure, bench (16 of 16),
coverage, mutants (30 of 30, 19 of 20; 94 survives), equiv, crossings,
gatesim (24 of 24), placement, macros, grid, power, ir, corners, parasitics,
sdc, constrained and exceptions. The drc result was not in when this record
was written.

The project's own scripts on the final database: scan shift passes all 8
chains (3,668 cycles at 40 ns), the four-state check passes, and the
floorplan check passes 9 of 10 items. Utilization is 46.5% of 1,171,784 um2
(target 46 +- 2), and the ECO site is 44.2% dense against 35 +- 5, so the
members' padding does not keep the repair buffers and diodes out.

What follows
------------

Run 14 (commit 0458fd7) carries the supply pin fix, leaf buffers moved to
sinks that sit across a macro, long clock nets buffered, a setup margin of
0.4 ns and one antenna round after routing.
