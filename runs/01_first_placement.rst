Run 01: first synthesis and placement
=====================================

The whole RTL went through synthesis, the designed floorplan and placement
for the first time, at the planned ``DOPPLER_REFS`` of 6.

Synthesis counted 62,130 cells, about 0.40 mm2 of standard cells, against the
36,000 cells the plan assumed. The plan's figure came from 12.5 um2 a cell,
while this mapping (``ABC_AREA`` with ``-noabc``, as the flow needs for fast
adders at ss) averages 6.5 um2, many of them ``nand2_1`` and ``inv_1``. The
area itself is close to the plan's estimate. A second synthesis (run 02) at
``DOPPLER_REFS`` 3 counted 57,435 cells and 0.37 mm2, so ``DOPPLER_REFS`` was
set to 3, the accepted value that comes nearest 36,000 cells.

From synthesis::

    62130 2.21E+06 cells        (DOPPLER_REFS 6, macros included in the area)
    57435 2.18E+06 cells        (DOPPLER_REFS 3)

Placement met clk_core with 2 ns to spare but failed one port::

    Worst slack by group, max at slow
    clk_core                                2.025
    worst slack max -8.899

The failing path ran from the LATE status register in clk_core straight to
``reg_irq``, an output timed against clk_reg with a 20 ns budget and bounded
by the 12.5 ns crossing limit. ``reg_irq`` now leaves through an ``rmf_sync``
in clk_reg, and the specification says when it may rise after a register
reset.

=============  ==========  =========================================
Figure         Run 01      After the fix (run 03)
=============  ==========  =========================================
Cells          62,130      57,092 (``DOPPLER_REFS`` 3)
Worst setup    -8.899 ns   -0.028 ns
Utilization    41.2%       45.6%
=============  ==========  =========================================

Not run: the clock tree, routing and sign-off. The picture of this run was
not kept.
