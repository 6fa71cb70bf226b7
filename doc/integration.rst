Integration notes for the range-Doppler map fuser
=================================================

The fuser (``rmf``) is handed to the chip as one flat partition in sky130hd,
2,632.96 x 1,316.48 um, with nine SRAM macros inside. These notes give what
the chip needs to place, feed, clock and time it. What is seen at the ports
and registers is specified in *Interface of the range-Doppler map fuser*, and
how the block is built is in *Plan of the range-Doppler map fuser*.

Status
------

The block is not signed off. The run records in runs/ and the table in the
README give the state of each check, and signoff/pending lists every item
that is not met, with its figure. Every figure that crosses an SRAM pin rests
on the kit's typical-only SRAM timing view and is an estimate.

Views
-----

``make views`` rebuilds the hand-off views from the committed files into
``build/flow/views``:

=============================  ===============================================
File                           Contents
=============================  ===============================================
``rmf.gds``                    layout, SRAM and cell GDS merged
``rmf.lef``                    abstract, pins on met2 to met4, supply pins on met4
``rmf_ss_100C_1v60.lib``       timing model at the slow corner
``rmf_ff_n40C_1v95.lib``       timing model at the fast corner
``rmf.v``                      final netlist
``rmf.spef``                   parasitics extracted from the final layout
``rmf_func.sdc``               functional mode constraints
``rmf_shift.sdc``              scan shift constraints
=============================  ===============================================

Each timing model is written in a session with only its own corner loaded.
The SRAMs inside have only a typical view, which the block's flow uses at
every corner, so the models' paths through the macros are estimates too.

Pins and placement
------------------

The long-range and short-range inputs, ``clk_core`` and ``rst_core_n`` are
on the west edge, the output stream on the east edge, and the register port,
``reg_irq``, the scan ports, ``clk_reg`` and ``rst_reg_n`` on the south edge.
The block abuts the FFT engine on the west, whose long-range output has 5.0
ns of the 12.5 ns period outside the block. The north edge has no pins.

Power
-----

The block's own grid stops at met4. Its supply pins are the met4 straps
(``VPWR`` and ``VGND``): a pair of 1.6 um straps every 60 um over the logic,
and a pair of 3.2 um straps in every channel between macros and in each edge
halo. The chip's met5 mesh must run east to west over the block and drop onto
these straps with via4 wherever a stripe crosses a strap of its own net.

Sign-off's IR drop analysis assumes this mesh: met5 stripes of each net every
180 um, ``VPWR`` and ``VGND`` interleaved 90 um apart, the first ``VPWR``
stripe 45 um above the die's south edge, and one feed point at each crossing.
``flow/power_sources.tcl`` writes those points into ``signoff/rmf_power.toml``.
A coarser mesh gives a larger drop inside the block, and the block's own drop
adds to the chip mesh's, so the chip must leave the block its share of the
2% budget. Each macro is counted at 6 mW.

Clocks
------

``clk_core`` (80 MHz) and ``clk_reg`` (20 MHz) are asynchronous to each
other. The ``clk_core`` tree is built inside the block and includes the SRAM
clock pins. Its mean insertion delay at the port registers is 4.77 ns at ss
(run 13 in runs/, 5.57 ns in run 11), so a chip that times the block's ports
against an ideal clock must add it, and the FFT engine, which shares ``clk_core``, must be
balanced against it. The port budgets in the SDCs are the specification's and
hold for the clock at the block's port.

``make clock-latency`` splits the latency of every ``clk_core`` register at
each sign-off corner. On run 11's final database at ss, in ns:

=============================  =======  =======  =======
Segment                        Minimum  Mean     Maximum
=============================  =======  =======  =======
Trunk from the west pin         3.795    4.450    6.043
Clock gate                      0.000    0.283    0.361
Buffers below the gate          0.000    1.103    1.981
Leaf wire                       0.000    0.009    0.560
Register clock pin              5.293    5.844    6.663
=============================  =======  =======  =======

The trunk holds three parts. The port drove about 1.3 mm of wire to the
tree's root near the centre of the block, which with the constraints' buf_4
driving cell took about 1.0 ns. Three levels of clkbuf_16 then reach the
clock gates (about 1.9 ns), and up to five clkbuf_2 in front of the early
gates pad them to the late ones (0.9 ns on the resampler's gate). The
registers behind the large gates then see four more levels of buffers. A
clkbuf_16 now sits beside each clock pin. On placement parasitics it takes
about 0.37 ns off every register at ss, and on the routed block of run 13 the
port registers' mean arrival fell by 0.8 ns. The padding and the depth below
the large gates remain. The arrival at tt and ff is reported by ``make
clock-latency`` after each sign-off run; run 11's port registers arrived at
3.06 ns at tt and 1.98 ns at ff.

Modes
-----

``func`` holds ``scan_en`` and ``scan_mode`` at 0. ``shift`` runs both clocks
at 25 MHz with ``scan_en`` and ``scan_mode`` at 1. The scan chains (seven on
``clk_core`` and one on ``clk_reg``) run from ``scan_in[7:0]`` to
``scan_out[7:0]``, chain 7 being the ``clk_reg`` one. In ``scan_mode`` both
resets come straight from their ports, so a shift never resets a domain.
