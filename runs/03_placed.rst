Run 03: placement at DOPPLER_REFS 3
===================================

Commit 64d1a47, ``make place`` from an empty build on 8 threads. Scan flops,
the RTL's clock gates, 5% OCV and the 0.4 ns setup uncertainty are all in.

.. image:: 03_placed.png
   :width: 600

The band-face halos were deepened to 52 um, as the plan prescribes when the
placed area is below the minimum outline's 46%, which brought utilization of
the area left by macros and halos from about 41% to 45.6%. The scan chains are
stitched by location after global placement.

Slack of clk_core in ns (setup / hold)::

    after                 ss                 ff
    global placement      -1.168 / +0.445    +4.054 / +0.102
    detailed placement    -0.660 / +0.445    +4.416 / +0.102
    placement repair      -0.028 / +0.445    +4.412 / +0.102

    tns max -0.053
    wns max -0.028

The two failing endpoints are ``u_combiner.long_low`` and ``long_high``, the
gain multiply. The combiner's multipliers were placed in the north-east
pocket, about 2 mm from the resampler's outputs, whereas in run 01 (20 um
halos, no ECO site) they sat in the band at x of about 1,900 um with 1.1 ns to
spare. The narrower band and the hard box of the ECO site during global
placement are the likely causes, and the next run places the front units by
their data flow. The worst slack is within the 5% of the period (0.625 ns)
that this stage allows.

The floorplan check (``make check-floorplan``) passed every item::

    PASS utilization: 45.6% of 1074157 um2 left by macros and halos (489909 um2 of cells and taps), target 46.0 +- 2.0
    PASS eco-site: ... 38.0% dense, target 35 +- 5; 128 sample registers and 17 select gates
    PASS scan-chains: lengths 837/836/837/837/837/836/837/87 (clk_core spread 1), 5944 scan flops

Global placement diverged once (GPL-0324) and fell back to a snapshot at an
overflow of 0.173. Shift mode gets no hold repair yet, because the flow SDC
holds ``scan_en`` at 0. Not run: the clock tree, routing and sign-off.
