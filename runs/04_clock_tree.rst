Run 04: clock tree
==================

Flow scripts of commit faff473, on the RTL of commit 83f6c19 (gain taken from
a register beside the multiply). New in this run: the read-capture registers
are moved to their macro's ``dout`` pins and the port 1 address registers into
the edge strips after global placement (design review R6), the flow SDC leaves
``scan_en`` and ``scan_mode`` free so that repair sees the shift paths, and the
clock tree is built.

.. image:: 04_clock_tree.png
   :width: 600

The stock tree builder clocked the registers behind the large clock gates
(resampler, gather) early and those behind the 32 coefficient gates late::

    register latency at ss 4.2 to 6.7 ns (skew 2.5 ns), setup -0.44 ns after repair, 786 hold buffers

``-balance_levels`` and ``-no_insertion_delay`` gave 2.4 and 3.4 ns of skew.
``flow/clock_balance.tcl`` now pads each early gate, and the port branch of
the ungated registers, with ``clkbuf_2`` up to the 90th percentile of the
arrivals, and the SRAM clock pins hang on the register tree, with a buffer for
pins over 100 um from their leaf. Register arrivals at ss are 6.78 to 7.56 ns
(1st to 99th percentile 6.80 to 7.34 ns, about 0.54 ns of skew).

Slack in ns, placement parasitics, propagated clocks after the tree::

    after                     ss setup     ff hold
    placement repair          -0.137       +0.102 (ideal clocks)
    clock tree and repair     +0.177       -0.003 (689 hold buffers)

Read back with the sign-off SDC of mode func (``constraints/rmf_func.sdc``)::

    tns max 0.000
    wns max 0.000
    worst slack min -0.003

With the flow SDC the worst setup is -1.62 ns, on ``scan_en`` (a clk_core
input) to the SCE pins of the clk_reg chain under the 12.5 ns crossing bound.
Sign-off's modes do not have that path, because func holds ``scan_en`` at 0
and shift runs both clocks at 40 ns. Hold at ff is 3 ps short. The SRAMs'
typical-only view makes every macro path an estimate. The clock latency of
about 7 ns is large, and the port budgets follow it through
``at_mean_arrival``.
